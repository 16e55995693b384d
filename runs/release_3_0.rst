.. ------------------------------------------------------------------
.. release_3_0.rst
.. Area recovery and sign-off of release 3.0
.. ------------------------------------------------------------------

==========================================
Area Recovery and Sign-off of Release 3.0
==========================================

1. Runs
=======

Release 3.0 recovers area in the RTL of the dwell scheduler, the
statistics unit and the lanes (specification, section 18), with every
output of the block release 2.1's in every cycle (``make bench``, the
locked cases unchanged, and two new cases), and lays the block out on
an outline derived from the new netlist (section 13.1).

The outline was judged at placement before the rest of the flow: the
placed design reached 51.86% of the core (plan 52%) with a worst setup
slack of +0.514 ns at the slow corner, the floorplan, spare and
constraint checks passed, and the picture showed the five macros on
their edges with the logic filling the core between them. Global
routing then left 2 tracks of overflow on 2 gcell edges of Metal2,
near the scheduler and statistics unit in the middle of the die, at
27% of the routing resources overall (the tightest area at 94% of
what detailed routing can fill), so the layout went on to detailed
routing.

Run 39 was the first layout of the release 3.0 netlist on its outline,
``make gds`` from synthesis (about 3 minutes) and ``signoff run --only
slack,electrical,clocks``: all three passed, setup +0.851 ns at the
slow corner, hold +0.018 ns (fast corner, both modes), and the flow's
final report showed 0 router markers, 0 antenna violations and 2
tracks of global-route overflow. The project's checks and the power
workloads passed on it. The metal-only ECO rehearsal on a copy of it
then stopped the sign-off's equivalence check, whose netlist reader
refused the net ``revision_alt_0`` that the spare script had named as
its cell. Run 40 is the same layout with the nets renamed
(``revision_alt_B_output``): ``signoff run --only equiv,slack``
passed with the same slack.

Run 41 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``f7663c4`` (56 minutes, 8 threads, the flow at its pinned
6). Its layout is byte for byte that of run 40. The
sign-off gave **SIGNOFF OPEN**: 28 checks passed, the kit's extra DRC
rules among them, and the mutant check is open on its row in
``tb/pending`` (25 of 30 under a bar of 26, ``mutants_3_0.rst``);
frozen, rebuilt, levels, faults and record were not applicable, and
the run's figures were written to ``runs/signoff.csv``. Every project
check passed (``excerpts/signoff_run41.txt``): floorplan 50 of 50,
scan shift through 8 chains of 1,293 flops, four-state reset 11 of 11,
no TopMetal2, spares 674 of 674 and the planted spare faults found,
clock report, gated flops 98.3% (10,274 of 10,449, the 105 spare flops
counted as flops without a gate), hand-off views 21 and 3, the
abstract against release 2.1's (7 of 7: names, directions, layers,
edges and order equal) and the power workloads 12 of 12 at the
release 3.0 targets. Coverage was 99.9% of lines and 98.9% of
branches, static IR drop 0.034%, and the sign-off's own synthesis
counted 47,397 cells, five fewer than the project's report.

Run 42 is ``signoff run --release`` on run 41's layout
(``excerpts/signoff_release_3_0.txt``, 23 minutes): **SIGNOFF FAIL** on
the mutant check alone, since a release allows no open item; 29 checks
passed, the record check against run 41's figures among them (17 of
17). It left out the kit's extra DRC rules, which it does not run above
10,000 cells (they passed in run 41), and did not check density.

2. Cells and area
=================

The cells and area after synthesis (``make synth`` at ``bba5913``, the
RTL of the sign-off) are given by unit in the following table.

=====================  ===========  =========  ===========  ===========  ==========
Unit                   Cells 2.1    Target     Cells 3.0    um2 2.1      um2 3.0
=====================  ===========  =========  ===========  ===========  ==========
Dwell scheduler        11,970       9,300      9,336        214,112      184,759
Statistics unit        11,097       9,800      10,341       186,297      179,442
Lane (each of 8)       3,762        3,100      2,990        63,120       49,061
Other units            3,732                   3,805        493,315      494,179
Total                  56,895       46,000     47,402       1,398,682    1,250,866
=====================  ===========  =========  ===========  ===========  ==========

By kind (``make unit-kinds``, block totals) the cells and area are
given in the following table.

=======================  ===========  ===========  ===========  ===========
Kind                     Cells 2.1    Cells 3.0    um2 2.1      um2 3.0
=======================  ===========  ===========  ===========  ===========
Flops                    11,959       10,344       587,301      507,845
Enable and reset logic   4,445        1,915        36,938       17,637
Multiplexers             12,236       11,057       114,823      106,363
Adders and comparators   17,559       15,792       183,802      167,457
Slot search              2,287        1,007        22,441       9,690
Tables                   2,843        757          27,624       7,971
Clock gates              317          322          8,332        8,546
Control and other logic  2,732        3,461        23,366       29,682
Buffers and inverters    2,512        2,742        16,506       18,126
SRAM macros              5            5            377,549      377,549
=======================  ===========  ===========  ===========  ===========

The rules of the kinds follow the structures, so some cells moved
between neighbouring kinds (section 18.4 of the specification).

The layout's figures are given in the following table.

=================================  ===================  ===================
Quantity                           Release 2.1          Release 3.0
=================================  ===================  ===================
Die (um)                           2200.32 x 1466.64    2091.84 x 1394.82
Die area (um2)                     3,227,077            2,917,740
Standard cells after placement     65,349               54,772
Utilization after placement        52.6%                51.9%
Standard cells in the layout       71,387               60,804
Cell area (um2)                    1,317,958            1,140,035
Utilization after routing          54.2%                53.7%
Hold cells                         940                  612
Delay cells (clock tree among)     679 (336)            598 (366)
Spare cells                        1,470 (2.06%)        1,470 (2.42%)
Global route overflow (tracks)     6                    2
=================================  ===================  ===================

3. Timing
=========

Slack from the sign-off of run 41, in ns, is given in the following
table against release 2.1's (run 37).

=======  ======  ===========  ===========  ===========  ===========
Mode     Corner  Setup 2.1    Setup 3.0    Hold 2.1     Hold 3.0
=======  ======  ===========  ===========  ===========  ===========
func     slow    +0.830       +0.851       +0.141       +0.175
func     typ     +1.861       +1.888       +0.079       +0.096
func     fast    +2.432       +2.439       +0.030       +0.018
shift    slow    +16.096      +16.113      +0.141       +0.104
shift    typ     +18.642      +18.832      +0.079       +0.046
shift    fast    +19.064      +19.222      +0.021       +0.018
=======  ======  ===========  ===========  ===========  ===========

The clock's slew at the register pins is 106.7 ps (110.4), its
sign-off skew 1.107 ns (1.243), the port skew 0.836 ns (0.776) and the
mean arrival of ``clk`` 2.683 ns at the slow corner (2.756).

4. Hold cells
=============

``make hold-cells`` (shift, fast corner) sorts the hold cells of the
release 3.0 layout as the following table gives, against release
2.1's classes.

==============================================  ==========  ==========
Class                                           Release     Release
                                                2.1         3.0
==============================================  ==========  ==========
Scan neighbours under one first-level gate      1           2
Scan neighbours under other gates or levels     1           0
Scan neighbours across the ring domain          2           3
Data, L2 to L2 under one first-level gate       602         280
Data, other gates or levels                     11          1
Data, ring domain                               61          91
Data, crossings (timed in shift only)           94          81
Ports and outputs                               168         154
All hold cells and output delay cells           940         612
Clock tree delay cells                          336         366
==============================================  ==========  ==========

Hold cells and delay cells together, counted as for release 2.1, are
1,210 (612 hold cells, 232 of which are delay cells, and 366 delay
cells in the clock tree), against 1,619 and the target of 1,700. The
largest class, data paths between second-level registers under one
first-level gate, fell from 602 to 280 cells; which of the changed
registers account for the fall was not analysed.

5. Power
========

Power from the project's check on run 41's routed netlist (typical
corner, cells and SRAMs, the bench's activity) is given in the
following table, in mW.

=================  ============  ============  ============
Workload           Release 2.1   Release 3.0   Target
=================  ============  ============  ============
Idle               1.307         1.293         1.307
Two lanes busy     8.679         7.811         8.679
Full load          29.832        26.826        29.832
=================  ============  ============  ============

Idle is 4.8% and two lanes 29.1% of full load in standard-cell power.
By clock level, in mW, the figures are given in the following table.

=====  ==========  ======  =======  =========  =======
Level  Kind        Cells   Idle     Two lanes  Full
=====  ==========  ======  =======  =========  =======
0      Buffers     48      0.414    0.414      0.414
0      Pads        10      0.040    0.040      0.040
0      Gates       45      0.074    0.091      0.130
0      Registers   70      0.142    0.142      0.142
1      Buffers     475     0.060    0.268      0.947
1      Pads        294     0.057    0.246      0.850
1      Gates       218     0.006    0.104      0.387
1      Registers   1,650   0.242    0.698      1.306
2      Buffers     1,724   0.010    0.741      2.962
2      Pads        502     0.001    0.211      0.806
2      Registers   8,624   0.024    2.827      11.274
=====  ==========  ======  =======  =========  =======

The clock levels 0 and 1, which make nearly all of the idle power,
are close to release 2.1's, so idle fell by 0.014 mW only and is
0.014 mW inside its target. The second-level registers fell from
10,231 to 8,624 and their power at full load from 12.98 to 11.27 mW.

6. Not done
===========

- The mutant check stays open (``tb/pending``): 25 of 30 on the new
  draw, and its proofs still stop at their limit.
- The cell target is missed: 47,402 against 46,000 (``tb/pending``,
  specification section 18.4).
- The final netlist's ``rtl`` check leaves 100 of 32,306 compare points
  on 20,000 random cycles (the multiplier's halves), as in release 2.1.
- The loader's context bus toggling (review R8-7) is in the power
  figures but was not measured apart.
- The active-bit queue above eight lanes was checked on the slot pool
  alone (review R8-9); no layout or bench was run at another lane
  count than 8, apart from the placement at 6 for the power estimate
  of specification section 18.4.
