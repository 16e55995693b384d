.. ------------------------------------------------------------------
.. hold_recovery_2_1.rst
.. Hold cells of release 2.0 by class, and the runs that recovered them
.. ------------------------------------------------------------------

=================================
Hold Recovery for Release 2.1
=================================

1. Release 2.0 by class
=======================

``make hold-cells`` (``scripts/hold_cells.tcl``) sorts every hold cell
by the paths it serves: for each chain of hold cells it takes the worst
minimum path through the chain's first cell, finds the capture pin
(scan data, data, reset, enable, output port) and the launch and
capture clock levels (the always-running group, a first-level gate
L1, a second-level gate L2, the ring domain), and relates the two
(same gate, same first-level gate, other gate, crossing). It was run
on run 29's layout with the sign-off's parasitics, in both modes at
the fast corner, and sorted all 3,780 hold cells. The 16 delay cells
at the verdict outputs and the 356 delay cells of the clock tree
(balancing pads) were counted apart. The classes are given in the
following table, for scan shift at the fast corner (functional mode
gives the same figures for every class that it times).

==============================================  ========  ================  ========================================
Class                                           Cells     Skew, mean        Cause
                                                          (ns)
==============================================  ========  ================  ========================================
Scan neighbours under one first-level gate      1,423     -0.127            Repair margin of 0.15 ns on every path
Scan neighbours under other gates or levels     648       -0.09 to -0.16    Chain order by location across gates
Scan neighbours across the ring domain          215       -0.11 to -0.33    Chain order, ring registers in shift
Data, L2 to L2 under one first-level gate       644       -0.217            Slot pool snapshot gate against the
                                                                            16 active-bit gates (453 cells)
Data, other gates or levels                     315       -0.11 to -0.16    Repair margin
Data, ring domain                               211       -0.242            Ring tree in shift, repair margin
Data, crossings (timed in shift only)           148       -0.12             Repair margin
Ports and outputs                               192       -                 Zero minimum port delays (expected)
==============================================  ========  ================  ========================================

Skew is the launch clock's early arrival less the capture clock's late
arrival, derate included. Scan neighbours saw nearly the same skew
under one gate as under two (-0.107 to -0.131 ns), so the skew between
gate domains was not the main cause: a direct link from Q to the scan
data pin has about 0.1 ns, and the repair added 0.15 ns of margin on
top of it. After repair every class kept 0.14 to 0.29 ns of hold slack
at sign-off, beyond the margin.

2. Runs
=======

Runs 31 to 36 were built with ``make gds`` in a development tree, one
change at a time, from synthesis, each with spares and revision cells.
Hold cells are the cells that hold repair inserted (their names start
with ``hold``, of any cell); delay cells are every ``dlygate`` cell,
hold cells among them, counted as release 2.0's figures were.

===  =================================================  ===========  ===========  =========  =========
Run  Change                                             Hold cells   Delay cells  Setup      Hold
                                                                                  (ns)       (ns)
===  =================================================  ===========  ===========  =========  =========
29   Release 2.0                                        3,780        2,023        +0.743     +0.052
31   Spare clusters and revision cells                  3,903        1,849        +0.452     +0.088
32   Scan chains by clock group                         2,150        1,712        +0.437     +0.057
33   Margin 0.05 ns, ports 0.15 ns                      1,863        1,217        +0.437     -0.007
34   Repair pads only the ends that miss the margin     1,102        1,139        +0.278     +0.027
35   Revision pairs fixed, spare flop of the design's   900          655          +0.453     +0.015
     register cell
36   Port buffers kept through repair                   940          679          +0.830     +0.021
===  =================================================  ===========  ===========  =========  =========

Setup is at the slow corner and hold at the worst corner and mode, from
the sign-off for runs 29, 34 and 36 (``signoff run --only
slack,electrical,clocks``) and from the flow's final report otherwise.

- Run 32 stitches each chain by clock group (``flow/scan_stitch.tcl``):
  the flops of one clock net follow one another, 259 groups in all,
  walked by their centres and within a group by location. Hold cells on
  scan data pins fell from 2,408 to 65. The chains' wire grew from
  215,000 to 514,000 um, which shift at 25 MHz allows.
- Run 33 repairs register paths to 0.05 ns and keeps 0.15 ns on port
  paths through their minimum delays in the flow's constraints
  (``flow/layout_constraints.tcl``). Only 287 cells went: the repair
  after global routing inserted 835 hold cells for 112 ends, the worst
  0.047 ns short, because it also kept slack in hand at ends that met
  the margin.
- Run 34 has both repairs pad only the ends that miss the margin.
  Sign-off failed electrical on one item: setup repair had merged the
  input buffer of ``cand_valid`` into the gate behind it, which left
  the port on logic (``port_buffers``). Slack passed.
- Run 35 fixes each revision tie and its other-level neighbour in one
  row (run 34 had legalized them up to 14 um apart) and takes the
  design's register cell for the spare flop. No sign-off was run.
- Run 36 keeps the 267 port buffers through repair. Sign-off slack,
  electrical and clocks passed, hold +0.021 ns (shift, fast).

3. After
========

Run 36's layout is the release layout; the whole sign-off of a clean
checkout (run 37) built it again byte for byte. Its classes, from
``make hold-cells`` in shift at the fast corner, are given in the
following table.

==============================================  ==========  ==========
Class                                           Release     Release
                                                2.0         2.1
==============================================  ==========  ==========
Scan neighbours under one first-level gate      1,423       1
Scan neighbours under other gates or levels     648         1
Scan neighbours across the ring domain          215         2
Data, L2 to L2 under one first-level gate       644         602
Data, other gates or levels                     315         11
Data, ring domain                               211         61
Data, crossings (timed in shift only)           148         94
Ports and outputs                               192         168
All hold cells and output delay cells           3,796       940
Clock tree delay cells                          356         336
==============================================  ==========  ==========

Hold cells and delay cells together, counted as for release 2.0, are
1,619 (940 hold cells, 343 of which are delay cells, and 336 delay
cells in the clock tree), against 5,803 and the target of 3,000. The
largest class left is the slot pool's snapshot registers, whose gate
subtree sees the clock about 0.28 ns after the active-bit gates that
launch into it; balancing that subtree is not done.
