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
held, as the Block Specification, section 6.1 defines them. ``HALTED``
is the ``HALT`` bit in force on the compute side. It follows the
completion of the bit's transfer, whether or not lanes still run. ``INIT_BUSY`` is set while a noise-floor initialization is
pending or running. ``VOID_COUNT``, ``DROP_COUNT`` and the status are
compute-side values and clear at a compute reset. The configuration
registers (0x01 to 0x08) are ring-side and clear at a ring reset. A
memory select of 5 to 7 is refused.

3. Obligations and races
========================

Some requests meet on one resource, or cross between ``ring_clk`` and
``clk`` at a time that depends on the phase of the two clocks. The
following table lists each such case with its outcome where the design
fixes it, the allowed outcomes where the order is free, or the
obligation that the host or the stream source must keep. Cycles are
``clk`` cycles. The cycle of a ring frame is the one in which the host
presents it, and a quiet cycle is one in which ``STATUS.IDLE`` holds.

===  ==============================  ==========  ============================================  ==============================================
Row  Condition                       Class       Outcome or obligation                         Reason
===  ==============================  ==========  ============================================  ==============================================
1    Candidate offered from cycle    Obligation  No offer in that window. A candidate that     The transfer waits for ``cand_ready`` and
     16 to cycle 40 after a marker               must join the selection at cycle 40 is        activation waits for the record and LLR ports,
                                                 offered before cycle 16.                      so a candidate becomes active up to 16 cycles
                                                                                               after the offer, on either side of the
                                                                                               snapshot.
2    Candidate offered within 40     Obligation  No offer within 40 cycles of the cycle in     Intake takes the lowest free slot. The slot is
     cycles of a slot being freed                which an ended candidate's slot is freed.     freed a few cycles after the verdict is
                                                                                               written, and the search for it takes two more.
                                                                                               The slot taken sets the round-robin order of
                                                                                               later selections.
3    Candidate offered while the     Modelled    Taken into a slot as usual (Block             Intake does not depend on the stream.
     stream is stopped or after it               Specification, section 6.1).
4    Configuration or ``COMMAND``    Obligation  No such write in that window.                 A configuration applies at the first marker
     write from 200 cycles before a                                                            after its transfer, which ends up to 200
     marker to 60 cycles after it                                                              cycles after the write by the phase of the two
                                                                                               clocks. ``HALT`` and the commands act at the
                                                                                               selection at cycle 40.
5    ``HALT`` written from 200       Obligation  No ``HALT`` write in that window.             ``HALT`` acts when its transfer ends, up to
     cycles before to 20 cycles                                                                200 cycles after the write, so the selection
     after cycle 40 after a marker                                                             may or may not run.
6    Discarded service in an epoch   Modelled    No verdict, no write and no void count        The discard flag is set before the chain runs
     that a stream restart makes                 (Block Specification, section 6.2).           and the chain skips the count for it.
     void
7    ``NF_INIT`` while an earlier    Modelled    The initialization restarts with the later    The sequence returns to its first entry at
     initialization is pending or                ``NF_START`` (Block Specification, section    every request.
     running                                     8.2).
8    ``NF_INIT`` while lanes can     Modelled    The initialization stays pending,             It waits for the block to be quiet (Block
     never drain, because the                    ``INIT_BUSY`` stays set and ``cand_ready``    Specification, section 8.2).
     stream stops inside an epoch                stays low.
9    Selection near the end of an    Obligation  No active candidate, or no cycle 40 after a   The start follows the transfer of the command,
     initialization while                        marker, from 256 cycles after the first       so the end moves with the phase of the two
     candidates are active                       quiet cycle after the ``NF_INIT`` write to    clocks, and the selection runs only after it.
                                                 500 cycles after the first quiet cycle that
                                                 is 200 cycles or more after it.
10   Candidate offered during an     Obligation  No offer from 24 cycles before the            ``cand_ready`` is low until the end, which
     initialization                              ``NF_INIT`` write until the end of row 9. A   moves with the phase, so the transfer and the
                                                 host waits for ``INIT_BUSY`` clear.           selection that takes the candidate move with
                                                                                               it.
11   Indirect noise-floor write      Obligation  No noise-floor write from 20 cycles before    The indirect write and the initialization's
     during an initialization                    the ``NF_INIT`` write until the end of row    write of the same entry can land in either
                                                 9.                                            order.
12   ``MEM_COMMAND`` while the       Obligation  The host waits for ``MEM_STATUS.BUSY``        A command while BUSY is answered with an error
     previous access may be busy                 clear. An access ends within 300 cycles, and  response and dropped. The access crosses both
                                                 a noise-floor read that meets an              clocks and waits for a free port, so its end
                                                 initialization within 300 cycles of its end.  moves with the phase.
13   Indirect write while ``HALT``   Obligation  ``HALT`` is not written from 200 cycles       The write is accepted or refused in the cycle
     may change                                  before ``MEM_COMMAND`` until the access       in which it reaches the compute side, which
                                                 ends.                                         moves with the phase.
14   Indirect write under ``HALT``   Obligation  ``IDLE`` does not change from 20 cycles       As row 13.
     while ``IDLE`` may change                   before ``MEM_COMMAND`` until the access
                                                 ends. A host writes once ``STATUS`` shows
                                                 ``IDLE``.
15   Indirect write to the record    Modelled    The candidate continues with the written      The write is accepted only in an idle block,
     or LLR word of a slot in use                words (Block Specification, section 8.3).     where no lane or result holds the words.
16   ``MEM_STATUS`` or               Race        ``MEM_STATUS`` reads BUSY or the final        The end of the access moves with the phase.
     ``MEM_RDATA`` read before the               state. ``MEM_RDATA`` reads the data of the
     access has ended                            last successful read or, for a read access,
                                                 the new data.
17   ``MEM_RDATA`` read after a      Modelled    The data of the last successful read, 0       The data registers are loaded only by a
     write or a refused access                   after a ring reset (Block Specification,      successful read.
                                                 section 8.3).
18   Word written by the block       Race        Any value that the word holds from 20 cycles  The read takes a free port cycle, which moves
     while an indirect read may be               before ``MEM_COMMAND`` until the access       with the phase and the port traffic.
     served                                      ends.
19   Noise-floor read while an       Race        The value before the initialization or its    The read waits while the initialization runs,
     initialization may write the                ``NF_START`` value, or a value of row 18.     and the start of the run moves with the phase.
     entry
20   Read of a word not written      Race        Any value.                                    SRAM contents are not defined at power-up and
     since power-up                                                                            no reset clears them.
21   ``STATUS`` read while E         Race        Any value that E holds from 150 cycles        The status snapshot is up to 12 ring cycles
     changes                                     before the read frame to 60 cycles after it.  old and crosses the clocks.
22   ``VOID_COUNT``, ``DROP_COUNT``  Race        Any value that the count holds in the window  As row 21.
     or ``ACTIVE_COUNT`` read while              of row 21.
     it changes
23   Timed ring frames closer than   Obligation  A host that times frames against the stream   The windows of this table are counted from the
     35 cycles                                   keeps them 35 cycles apart and in time        frame's stated cycle. A master that waits for
                                                 order.                                        each response (up to three ring cycles) enters
                                                                                               a closer frame late by an amount that moves
                                                                                               with the phase.
24   Ring frame in the last 60       Modelled    Served as any other frame.                    The ring slave does not depend on the stream.
     cycles of the stream or after
     it
25   Candidate offered after a       Obligation  No offer from cycle 16 to cycle L + 16 after  The search of the cut epoch runs on to the end
     marker that cuts an epoch from              that marker. Where the epoch that it starts   of its first pass, and the snapshot of the
     cycle 40 to cycle 40 + L                    is cut in turn before the first pass of its   next selection is taken only then, at a cycle
                                                 own search can end, the same holds after the  that depends on the pool (Block Specification,
                                                 next marker, up to 16 cycles after the        section 6.2, which gives L).
                                                 delayed search begins.
26   Candidate offered while all     Obligation  No offer while every slot is in use.          The host sees a slot freed only through its
     512 slots are in use                        ``cand_ready`` stays low and the transfer     verdict. The slot is freed close to the cycle
                                                 waits until a slot is freed (Block            in which the verdict leaves, so row 2 applies
                                                 Specification, section 6.1).                  to the offer that takes it.
27   Services within 200 cycles of   Obligation  The first epoch with services starts 200      A configuration applies at the first marker
     the stream start                            cycles or more after the stream starts, that  after its transfer, which ends up to 200
                                                 is after the first group that follows the     cycles after the write. Its services are the
                                                 last configuration write.                     first work that uses it.
28   Selection within 200 cycles of  Obligation  No cycle 40 after a marker earlier than 200   As row 5. ``HALT`` acts when its transfer
     the stream start with ``HALT``              cycles after the stream starts.               ends, so the selection may or may not run.
     written before the stream
29   Candidate active when E wraps   Obligation  No candidate is active at the 65,536th        The code phase is formed from the 16-bit E, so
     from 65,535 to 0                            marker after epoch 0. A host restarts the     after the wrap a service runs at the phase of
                                                 stream (``COMMAND.RESTART``) with each        epoch 0 and not at its true phase (Block
                                                 replay of the snapshot, before E wraps.       Specification, section 3.2).
30   Groups in the first cycles      Race        Groups in cycles 1 and 2 after ``rst_n`` is   The sample port leaves reset behind its own
     after a compute reset                       first sampled high are ignored and not        synchronizer. ``rst_n`` is asynchronous, and a
                                                 counted, markers included. A group in cycle   release close to a ``clk`` edge can be seen
                                                 3 is taken or ignored, and one from cycle 4   one edge later (Block Specification, section
                                                 on is taken. A marker that is ignored is not  3.2).
                                                 lost silently, because the groups up to the
                                                 next marker are dropped and counted in
                                                 ``DROP_COUNT``. A stream source that starts
                                                 with the reset sends its first marker at
                                                 cycle 4 or later.
===  ==============================  ==========  ============================================  ==============================================

4. PRN table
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
