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

With its six lanes the block completes six candidate-epochs every 1,023
cycles of ``clk``, one epoch of one candidate in each lane (Block
Specification, section 1).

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

The registers are listed in the following table. Bits that a row does
not name read 0, and writes to them are ignored. Status registers are
a snapshot of the compute side that crosses to the ring continuously,
and a read returns a value of the window of row 21 in section 3.2.

=======  ================  ====  ============  ==================================================================
Address  Name              Type  Reset         Contents
=======  ================  ====  ============  ==================================================================
0x00     ``ID``            RO    0x53500601    [31:16] 0x5350, [15:8] ``LANES`` (6), [7:0] the revision (0x01; section 2.3)
0x01     ``CONTROL``       RW    0x00000080    [0] HALT (no new selections), [7:4] SHIFT (values over 8 act as 8)
0x02     ``COMMAND``       WO    reads 0       [0] RESTART the stream count, [1] NF_INIT
0x03     ``GAINS``         RW    0x01200100    [15:0] K1, [31:16] K2 (unsigned)
0x04     ``UPPER``         RW    0x00010000    Accept threshold (signed)
0x05     ``LOWER``         RW    0xFFFF0000    Reject threshold (signed)
0x06     ``DWELL``         RW    0x00000010    [15:0] maximum epoch count
0x07     ``NF_START``      RW    0x00001000    Noise-floor start value
0x08     ``NOISE_CODE``    RW    0x00000053    [3:0] G2 tap a, [7:4] G2 tap b (1 to 10; other values select stage 1)
0x10     ``STATUS``        RO    0             [0] INIT_BUSY, [1] IDLE, [2] HALTED, [11:8] lanes that take the groups of the running epoch, from its marker to its close (0 to 6), [31:16] E
0x11     ``VOID_COUNT``    RO    0             Void results, saturating
0x12     ``DROP_COUNT``    RO    0             Dropped groups, saturating
0x13     ``ACTIVE_COUNT``  RO    0             [9:0] slots in use
0x18     ``MEM_ADDR``      RW    0             [7:0] word, [10:8] memory: 0 ``rec_bank0``, 1 ``rec_bank1``, 2 ``llr_bank0``, 3 ``llr_bank1``, 4 ``nf_ram``
0x19     ``MEM_WDATA_LO``  RW    0             Write data, bits 31:0
0x1A     ``MEM_WDATA_HI``  RW    0             Write data, bits 63:32
0x1B     ``MEM_COMMAND``   WO    reads 0       [0] READ, [1] WRITE (WRITE wins); an error response while BUSY
0x1C     ``MEM_RDATA_LO``  RO    0             Read data, bits 31:0
0x1D     ``MEM_RDATA_HI``  RO    0             Read data, bits 63:32; bits above the word read 0
0x1E     ``MEM_STATUS``    RO    0             [0] BUSY, [1] DONE, [2] REFUSED; DONE and REFUSED clear when an access starts
=======  ================  ====  ============  ==================================================================

``IDLE`` means that the block is quiet: no lane is running or loaded
(the lanes of an epoch that a marker cuts stay loaded through cycle 3
after that marker), no result is held (Block Specification, section
6.1), and no selection or loading runs. ``HALTED`` is the ``HALT`` bit
in force on the compute side, whether or not lanes still run.
``INIT_BUSY`` is set while a noise-floor initialization is pending or
running, and from the assertion of a compute reset until the
initialization that follows it has ended. ``VOID_COUNT``, ``DROP_COUNT``
and the status are compute-side values and clear at a compute reset.
While the compute side is in reset, and until the first snapshot after
it, the status registers keep the last snapshot taken before the reset,
or 0 after a ring reset. The configuration registers (0x01 to 0x08) are
ring-side and clear at a ring reset. A refused write sets ``REFUSED``
and leaves ``DONE`` clear. A ``MEM_COMMAND`` write with a memory select
of 5 to 7 sets ``REFUSED`` and clears ``DONE`` at once. One with neither
command bit set, or one answered with an error response, changes no
``MEM_STATUS`` bit.

2.3 Revision
------------

``ID[7:0]`` is the block's revision. Each of its eight bits is driven
by a tie cell of its own, with a tie cell of the other level placed
beside it, so a change of the metal layers alone (Metal1 to TopMetal1)
gives any value: a bit is moved from its tie cell to the neighbour of
the other level, or taken through a spare inverter. The value read is
0x01 in every release up to and including 2.1. Releases 1.0 to 2.0 hold
it as a constant of the logic; from release 2.1 on it comes from the
tie cells, and a metal-only revision of release 2.1 reads the value
that its own notes give.


3. Obligations and races
========================

Some requests meet on one resource, or cross between ``ring_clk`` and
``clk`` at a time that depends on the phase of the two clocks. Each
such case is one of three classes. A request in the ``clk`` domain is
modelled: its outcome is fixed to the cycle. A request that crosses
the clocks is a race: its outcome is one of a few, which are listed. An
obligation remains only where the block gives no usable outcome, and
the host or the stream source must then keep it. Cycles are ``clk``
cycles, and cycles after a compute reset are numbered as in the Block
Specification, section 3.2. The cycle of a ring frame is the one in
which the host presents it, and a quiet cycle is one in which the
condition of ``STATUS.IDLE`` (section 2.2) holds.

3.1 Crossings
-------------

A ring write acts on the compute side through one of two four-phase
handshakes with two-flop synchronizers. The configuration transfer
carries every ring-side configuration register and the ``COMMAND``
bits in one word, and the compute side loads all of them at one
``clk`` edge. The memory access crossing carries one ``MEM_COMMAND``
and returns its result. The time at which a write takes effect
therefore depends on the phase of the two clocks, but it lies in a
window that holds for any phase, as the following table gives.

The edge of a frame is the ``ring_clk`` edge that takes it. A
synchronizer whose first stage resolves late adds one edge, which the
latest figure includes. The last column gives the window in ``clk``
cycles after the stated cycle c of a frame in the testbench, which
presents a frame a quarter ring period after a ring edge, at the first
such point after the ``clk`` edge that ends cycle c (``ring_clk``
50 ns, ``clk`` 7.3 ns). W1 and W2 each span one ring period and the
late edge.

====  ======================================  =============================================  ===========
Name  Crossing                                Takes effect                                   Testbench
====  ======================================  =============================================  ===========
W1    Configuration register or ``COMMAND``   In the cycle that starts with the third clk    22 to 30
                                              edge after the second ring edge after the
                                              edge of the frame, or with the fourth
W2    ``MEM_COMMAND`` reaches the compute     In the cycle that starts with the third clk    15 to 23
      side                                    edge after the first ring edge after the edge
                                              of the frame, or with the fourth
W3    ``MEM_STATUS.BUSY`` clears              7 to 10 ring cycles after the edge of the      53 to 81,
                                              frame, plus the cycles that the access waits   plus the
                                              for its port                                   wait
====  ======================================  =============================================  ===========

After a ring reset the defaults take effect as a write whose frame is
taken at the second ring edge after the rise of ``ring_rst_n`` (W1).

The testbench column holds for ``clk`` at 7.3 ns. At 6.25 ns (the 160
MHz grade) a ring cycle spans 8 ``clk`` cycles, and by the same rules
W1 spans 26 to 35 cycles and W2 18 to 27 (Block Specification,
section 20.5).

A write takes effect in cycle k when cycle k is the first whose logic
sees the new value. An epoch takes the configuration in force in the
cycle after its marker, and a restart acts at a marker when it has
taken effect by the marker's own cycle. The selection at cycle 40 sees
``HALT`` and ``INIT_BUSY`` of cycle 40.

The handshake of a configuration transfer lasts up to 12 ring cycles
from the edge of its frame. A write whose frame is taken during that
time is queued and sent when the handshake ends. It takes effect no
earlier than its own W1 and no earlier than the write before it. It
takes effect no later than the end of its own W1 or 12 ring cycles and
4 ``clk`` cycles after the edge of the previous frame, whichever is
later (in the testbench, 78 cycles after the end of the window of the
previous write). Because every transfer carries all the registers,
writes take effect in order, and an epoch never sees part of a write
or a write without the writes before it.

An ``NF_INIT`` command holds selections and sets ``INIT_BUSY`` from
the cycle after it takes effect. The run starts in the first quiet
cycle from then on, writes one entry in every cycle and ends 257
cycles after its start, when ``INIT_BUSY`` clears. ``cand_ready``
falls in the second cycle after the command takes effect and rises in
the cycle after the end.

A compute reset asks the ring side for a transfer of the ring
registers from the assertion of ``rst_n``, and keeps asking until the
compute side has taken one, so a transfer follows every reset of at
least the minimum length (Block Specification, section 9.2). For a
reset of L ``clk`` cycles it takes effect in a cycle k0 from 24 - L to
39 - L, but not before cycle 6, and the latest cycle is never below 7
(k0 is 16 to 31 for L = 8). A reset that meets the handshake of a
configuration transfer can take that transfer's word again, from
cycle 6, or let the handshake end first, so that k0 is as late as the
cycle that starts with the fourth clk edge after the sixth ring edge
after the assertion (46 - L at most in the testbench at 7.3 ns). Until k0 the compute side holds the
register defaults. ``INIT_BUSY`` is set and ``cand_ready`` is low from
the assertion, and the pool shows slot 0 free from cycle 1. The
initialization starts in cycle k0 + 1 and ends in cycle k0 + 258, and
``cand_ready`` rises in cycle k0 + 259.

3.2 Cases
---------

The following table lists each case with its outcome where the design
fixes it, the allowed outcomes where the order is free, or the
obligation that the host or the stream source must keep.

===  ==============================  ==========  ============================================  ==============================================
Row  Condition                       Class       Outcome or obligation                         Reason
===  ==============================  ==========  ============================================  ==============================================
1    Candidate offered near the      Modelled    The candidate joins the snapshot of a         Offers, the snapshot and the ports that delay
     snapshot of a selection                     selection that starts in cycle s if it        activation are all in the clk domain.
                                                 became active in cycle s-1 or earlier and
                                                 its ending verdict was not written before s,
                                                 and the next selection otherwise (Block
                                                 Specification, section 6.1.4). Activation
                                                 follows the transfer by 1 to ``LANES`` + 1
                                                 cycles (section 6.1.3), 1 to 7 at six lanes.
2    Candidate offered near a slot   Modelled    The transfer takes the slot that the pool     As row 1. The slot taken sets the round-robin
     being freed                                 shows in its own cycle, which is the result   order of later selections, so the order is
                                                 of the two-step search of the Block           fixed exactly.
                                                 Specification, section 6.1.2 after the last
                                                 change of the allocation. After releases in
                                                 consecutive cycles the slot shown can be one
                                                 freed two cycles before, or one that is no
                                                 longer the lowest free slot. Releases are
                                                 issued one a cycle in the order of section
                                                 6.1.5.
3    Candidate offered while the     Modelled    Taken into a slot as usual (Block             Intake does not depend on the stream.
     stream is stopped or after it               Specification, section 6.1).
4    Configuration or ``COMMAND``    Race        The write is in force for the epoch of a      The configuration crosses in a handshake
     write near a marker                         marker if it takes effect (W1) no later       whose end moves with the phase of the two
                                                 than the cycle after the marker, and from     clocks. The epoch latches all registers of
                                                 the next marker otherwise. ``RESTART`` makes  one transfer at one edge.
                                                 the marker start epoch 0 if it takes effect
                                                 no later than the marker's cycle, and the
                                                 next marker otherwise. Writes take effect in
                                                 order.
5    ``HALT`` written near the       Race        The selection is skipped if the write that    As row 4. ``HALT`` is read in cycle 40.
     selection at cycle 40                       sets ``HALT`` takes effect (W1) in cycle 40
                                                 or earlier, and runs otherwise. A write that
                                                 clears ``HALT`` acts the other way round.
6    Discarded service in an epoch   Modelled    No verdict, no write and no void count        The discard flag is set before the chain runs
     that a stream restart makes                 (Block Specification, section 6.2).           and the chain skips the count for it.
     void
7    ``NF_INIT`` while an earlier    Modelled    The initialization restarts with the later    The sequence returns to its first entry at
     initialization is pending or                ``NF_START`` (Block Specification, section    every request.
     running                                     8.2).
8    ``NF_INIT`` while lanes can     Modelled    The initialization stays pending,             It waits for the block to be quiet (Block
     never drain, because the                    ``INIT_BUSY`` stays set and ``cand_ready``    Specification, section 8.2).
     stream stops inside an epoch                stays low.
9    Selection near the end of an    Race        The selection at cycle 40 runs if the run     The run starts when the command has crossed
     initialization                              has ended by cycle 40 (section 3.1), and is   and the block is quiet, so its end moves with
                                                 skipped otherwise. In a block that is quiet   the phase.
                                                 when the command takes effect, the end falls
                                                 280 to 288 cycles after the stated cycle of
                                                 the write in the testbench.
10   Candidate offered during an     Race        The offer is taken when ``cand_ready``        ``cand_ready`` is low while ``INIT_BUSY`` is
     initialization                              rises, in the cycle after the end of the      set, and the end moves with the phase.
                                                 run, and takes the lowest free slot as
                                                 usual. An offer before ``cand_ready`` falls
                                                 is taken at once.
11   Indirect noise-floor write      Race        The entry holds ``NF_START`` if the write     The run writes every entry, and the ring
     during an initialization                    reaches the port before the first write of    waits for the port while the run holds it.
                                                 the run, and the written value if it
                                                 reaches it later, because it then waits for
                                                 the run to end.
12   ``MEM_COMMAND`` while the       Race        The command is answered with an error         ``BUSY`` clears when the handshake of the
     previous access may be busy                 response and dropped if its frame is taken    access ends, which moves with the phase and
                                                 while ``MEM_STATUS.BUSY`` is set (W3), the    with the port traffic.
                                                 ring edge at which ``BUSY`` clears included.
                                                 It then changes no ``MEM_STATUS`` bit.
                                                 Otherwise it starts an access. A noise-floor
                                                 read waits for the end of a running
                                                 initialization.
13   Indirect write while ``HALT``   Race        The write is accepted if ``HALT`` is in       The write is accepted or refused in the cycle
     may change                                  force and the block is quiet in the cycle of  in which it reaches the compute side.
                                                 W2, and refused otherwise. With no
                                                 configuration transfer in its handshake
                                                 (section 3.1), a ``CONTROL`` write whose
                                                 frame is taken two or more ring cycles
                                                 before the ``MEM_COMMAND`` frame is always
                                                 in force by then, and one taken after it
                                                 never is. A queued ``CONTROL`` write can
                                                 take effect after W2.
14   Indirect write under ``HALT``   Race        Accepted if the block is quiet in the cycle   As row 13. With ``HALT`` in force no selection
     while ``IDLE`` may change                   of W2, refused otherwise. A host that writes  starts, so a quiet block stays quiet.
                                                 once one ``STATUS`` read shows ``HALTED``
                                                 and ``IDLE`` gets an accepted write.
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
21   ``STATUS`` read while E         Race        Any value that E holds from 150 cycles        The snapshot crosses the clocks in a handshake
     changes                                     before the stated cycle of the read frame to  that repeats at least every 8 ring cycles. The
                                                 60 cycles after it.                           window adds the entry delay of the frame and a
                                                                                               margin.
22   ``VOID_COUNT``, ``DROP_COUNT``  Race        Any value that the count holds in the window  As row 21.
     or ``ACTIVE_COUNT`` read while              of row 21.
     it changes
23   Timed ring frames closer than   Race        Every window of this table is counted from    A master that waits for each response enters
     35 cycles                                   the edge that takes the frame. A frame        a closer frame late by an amount that moves
                                                 entered late moves its windows by the         with the phase.
                                                 delay. The testbench enters a frame two ring
                                                 cycles or more after the one before.
24   Ring frame in the last 60       Modelled    Served as any other frame.                    The ring slave does not depend on the stream.
     cycles of the stream or after
     it
25   Candidate offered after a       Modelled    The selection of the new epoch starts in the  As row 1. The end of the cut pass depends on
     marker that cuts an epoch from              cycle after the last decision of the cut      the pool, and section 6.1.4 gives each of its
     cycle 40 to cycle 40 + L                    first pass if that is later than its cycle    decisions.
                                                 40, and takes its snapshot then (section
                                                 6.1.4). A candidate joins it as row 1 gives.
                                                 At six lanes L is 40, so the last decision
                                                 falls in cycle 39 at the latest and the
                                                 selection starts at its cycle 40 (Block
                                                 Specification, section 6.2).
26   Candidate offered while all     Modelled    ``cand_ready`` stays low and the offer is     As row 1. A valid and ready link needs no
     512 slots are in use                        held. After the first release, in cycle f,    spacing rule from the host.
                                                 it is taken in cycle f+4 into the slot shown
                                                 then (section 6.1.2).
27   Services in the first epochs    Modelled    A configuration written before the stream is  The transfer of the last write ends within 14
     after the stream start                      in force at every marker when 14 ring cycles  ring cycles of its frame (section 3.1), and no
                                                 or more pass from the frame of the last       selection runs after a compute reset until the
                                                 write to the stream start, as in the          initialization has ended.
                                                 testbench. After a compute reset it is in
                                                 force at every selection (section 3.1).
28   Selection with ``HALT``         Modelled    As row 27, ``HALT`` written before the        As row 27.
     written before the stream                   stream holds every selection.
29   Candidate active when E wraps   Obligation  No candidate is active at the 65,536th        The code phase is formed from the 16-bit E, so
     from 65,535 to 0                            marker after epoch 0. A host restarts the     after the wrap a service runs at the phase of
                                                 stream (``COMMAND.RESTART``) with each        epoch 0 and not at its true phase (Block
                                                 replay of the snapshot, before E wraps.       Specification, section 3.2).
30   Groups in the first cycles      Race        Groups in cycles 1 and 2 are ignored and not  The sample port leaves reset behind its own
     after a compute reset                       counted, markers included. A group in cycle   synchronizer. ``rst_n`` is asynchronous, and a
                                                 3 is taken or ignored, and one from cycle 4   release close to a ``clk`` edge can be seen
                                                 on is taken. A marker that is ignored is not  one edge later (Block Specification, section
                                                 lost silently, because the groups up to the   3.2).
                                                 next marker are dropped and counted in
                                                 ``DROP_COUNT``.
31   Indirect access that a ring or  Race        After a ring reset the compute side           Each side of the handshake returns to idle on
     compute reset meets                         completes an access that it has taken, once,  its own reset. The compute side answers only a
                                                 and returns no result. ``MEM_STATUS`` and     request that is still raised, and the ring
                                                 ``MEM_RDATA`` read 0 until a new access       side keeps its request raised until it sees
                                                 ends, and a new ``MEM_COMMAND`` waits until   the answer. After a compute reset the compute
                                                 the old access has ended, then runs as        side takes no access before cycle 28 (Block
                                                 usual. After a compute reset, an access       Specification, section 9.2).
                                                 whose answer the ring side has not seen is
                                                 taken again in cycle 28 or later. A read
                                                 then returns the word, and a write is
                                                 decided again as row 13 gives, whether or
                                                 not it was done before the reset. An access
                                                 whose answer the ring side has seen is not
                                                 repeated.
32   ``COMMAND`` frame taken before  Race        A command that the compute side has not       A compute reset clears the acknowledge, and
     or during a compute reset                   taken before the reset is carried by the      the ring side keeps its request raised until
                                                 transfer after the reset, which takes effect  it has seen the acknowledge, so the compute
                                                 in k0 (section 3.1), or by the one after it   side can take the held word again.
                                                 when it was written during the handshake of
                                                 that transfer. One that it has taken, but
                                                 whose handshake has not ended, is lost or
                                                 taken again in k0. One whose handshake has
                                                 ended is lost. A ``RESTART`` taken in k0
                                                 acts at the first marker after k0 (row 4),
                                                 which changes nothing that can be seen when
                                                 it is the first marker after the reset.
                                                 ``NF_INIT`` taken in k0 has no further
                                                 effect.
33   Status read soon after a ring   Race        A read of ``STATUS``, ``VOID_COUNT``,         The ring-side copies clear at a ring reset.
     reset                                       ``DROP_COUNT`` or ``ACTIVE_COUNT`` whose      The first snapshot after the reset arrives 5
                                                 frame is taken within 14 ring cycles of the   to 7 ring cycles after the rise and can hold
                                                 rise of ``ring_rst_n`` returns 0 or any       values from before the reset, and the next one
                                                 value that the register held from the         is current.
                                                 assertion of ``ring_rst_n`` on. Later reads
                                                 follow rows 21 and 22.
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
