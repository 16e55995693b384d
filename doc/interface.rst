.. ------------------------------------------------------------------
.. interface.rst
.. Ports, words, ring frames and registers
.. ------------------------------------------------------------------

=====================================
Sequential Verifier: Interface
=====================================

1. Ports
========

The block has 270 signal pins, grouped by edge as the following table
shows. Budgets are the specification's port delays against ``clk`` or
``ring_clk``.

=====  ====================  ===  =====  ============  ===========
Edge   Port                  Dir  Width  Clock         Budget (ns)
=====  ====================  ===  =====  ============  ===========
West   ``smp_valid``         in   1      ``clk``       2.9
West   ``smp_epoch``         in   1      ``clk``       2.9
West   ``smp_data``          in   16     ``clk``       2.9
West   ``cand_valid``        in   1      ``clk``       3.3
West   ``cand_data``         in   64     ``clk``       3.3
West   ``cand_ready``        out  1      ``clk``       3.3
East   ``vrd_valid``         out  1      ``clk``       3.65
East   ``vrd_data``          out  64     ``clk``       3.65
East   ``vrd_ready``         in   1      ``clk``       3.65
North  ``ring_in_valid``     in   1      ``ring_clk``  20
North  ``ring_in_data``      in   48     ``ring_clk``  20
North  ``ring_out_valid``    out  1      ``ring_clk``  20
North  ``ring_out_data``     out  48     ``ring_clk``  20
South  ``clk``               in   1
South  ``ring_clk``          in   1
South  ``rst_n``             in   1      async
South  ``ring_rst_n``        in   1      async
South  ``test_mode``         in   1      static
South  ``scan_en``           in   1      ``clk``
South  ``scan_in``           in   8      ``clk``
South  ``scan_out``          out  8      ``clk``
=====  ====================  ===  =====  ============  ===========

``ring_in_*`` enter at the west end of the north edge and ``ring_out_*``
leave at its east end.

2. Register ring
================

2.1 Frames
----------

A frame is one 48-bit word, transferred in a ``ring_clk`` cycle with
the valid bit high.

=========  =====  ==================================================
Bits       Width  Field
=========  =====  ==================================================
47:46      2      Command: 0 read, 1 write, 2 response, 3 error response
45:32      14     Address
31:0       32     Data
=========  =====  ==================================================

The slave owns the addresses 0x0000 to 0x003F. A read or write to one
of them leaves ``ring_out`` one ring cycle later as a response: a read
carries the register's value, a write echoes the written data. A write
to a read-only register, or any access to an unmapped address of the
window, leaves as an error response with its data unchanged. Every
other frame, responses included, is forwarded unchanged one ring cycle
later. One frame can enter in every ring cycle.

2.2 Registers
-------------

The registers are listed in the following table. Status registers are
a snapshot of the compute side that is refreshed continuously and is at
most 12 ring cycles old.

=======  ================  ====  ============  ==================================================================
Address  Name              Type  Reset         Contents
=======  ================  ====  ============  ==================================================================
0x00     ``ID``            RO    0x5350LL01    LL is ``LANES``
0x01     ``CONTROL``       RW    0x00000080    [0] HALT (no new selections), [7:4] SHIFT (values over 8 act as 8)
0x02     ``COMMAND``       WO    reads 0       [0] RESTART the stream count, [1] NF_INIT
0x03     ``GAINS``         RW    0x01200100    [15:0] K1, [31:16] K2 (unsigned)
0x04     ``UPPER``         RW    0x00010000    Accept threshold (signed)
0x05     ``LOWER``         RW    0xFFFF0000    Reject threshold (signed)
0x06     ``DWELL``         RW    0x00000010    [15:0] maximum epoch count
0x07     ``NF_START``      RW    0x00001000    Noise-floor start value
0x08     ``NOISE_CODE``    RW    0x00000053    [3:0] G2 tap a, [7:4] G2 tap b (1 to 10; other values select stage 1)
0x10     ``STATUS``        RO    0             [0] INIT_BUSY, [1] IDLE, [2] HALTED, [11:8] running lanes, [31:16] E
0x11     ``VOID_COUNT``    RO    0             Void results, saturating
0x12     ``DROP_COUNT``    RO    0             Dropped groups, saturating
0x13     ``ACTIVE_COUNT``  RO    0             [9:0] slots in use
0x18     ``MEM_ADDR``      RW    0             [7:0] word, [10:8] memory: 0 ``rec_bank0``, 1 ``rec_bank1``, 2 ``llr_bank0``, 3 ``llr_bank1``, 4 ``nf_ram``
0x19     ``MEM_WDATA_LO``  RW    0             Write data, bits 31:0
0x1A     ``MEM_WDATA_HI``  RW    0             Write data, bits 63:32
0x1B     ``MEM_COMMAND``   WO    reads 0       [0] READ, [1] WRITE (WRITE wins); an error response while BUSY
0x1C     ``MEM_RDATA_LO``  RO    0             Read data, bits 31:0
0x1D     ``MEM_RDATA_HI``  RO    0             Read data, bits 63:32
0x1E     ``MEM_STATUS``    RO    0             [0] BUSY, [1] DONE, [2] REFUSED; DONE and REFUSED clear at the next MEM_COMMAND
=======  ================  ====  ============  ==================================================================

``IDLE`` means that no lane is running or loaded and no result is
held. ``INIT_BUSY`` is set while a noise-floor initialization is
pending or running. ``VOID_COUNT``, ``DROP_COUNT`` and the status are
compute-side values and clear at a compute reset. The configuration
registers (0x01 to 0x08) are ring-side and clear at a ring reset. A
memory select of 5 to 7 is refused.

3. PRN table
============

The following table gives the G2 taps of each PRN (PRN mod 32, 0
standing for 32).

=====  =====  =====  =====  =====  =====  =====  =====
PRN    Taps   PRN    Taps   PRN    Taps   PRN    Taps
=====  =====  =====  =====  =====  =====  =====  =====
1      2, 6   9      3, 10  17     1, 4   25     5, 7
2      3, 7   10     2, 3   18     2, 5   26     6, 8
3      4, 8   11     3, 4   19     3, 6   27     7, 9
4      5, 9   12     5, 6   20     4, 7   28     8, 10
5      1, 9   13     6, 7   21     5, 8   29     1, 6
6      2, 10  14     7, 8   22     6, 9   30     2, 7
7      1, 8   15     8, 9   23     1, 3   31     3, 8
8      2, 9   16     9, 10  24     4, 6   32     4, 9
=====  =====  =====  =====  =====  =====  =====  =====
