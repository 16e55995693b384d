.. ------------------------------------------------------------------
.. release_4_0.rst
.. Six-lane derivative and sign-off of release 4.0
.. ------------------------------------------------------------------

================================================
Six-lane Derivative and Sign-off of Release 4.0
================================================

1. Runs
=======

Release 4.0 sets ``LANES`` = 6 on release 3.0's RTL by the rule of
specification section 12: the lane count nearest the requirements'
size of about 32,000 cells whose two-lane power meets 40% of full
load. Release 3.0's RTL synthesizes to 39,947 cells at six lanes
against 47,402 at eight, and its trial placement at six lanes gave
37.0%. The function of each lane, the statistics unit, the scheduler,
the ring and every port are release 3.0's. Every locked case builds at
six lanes except four, which were rewritten (section 6), and every
case passes on the 6-lane RTL (``make bench``, 12 of 12 runs).

The outline was derived again from the 6-lane netlist (``make
outline``, specification section 13.1) and judged at placement before
the rest of the flow. The placed design reached 51.89% of the core
(plan 52%) with a worst setup slack of +0.604 ns at the slow corner,
the floorplan check passed 50 of 50 and the spare check 620 of 620,
and the picture showed the five macros on their edges with the lanes
between the sample port and the statistics unit, as in release 3.0.
The power check on the placed layout (typical corner, no clock tree)
gave two lanes busy 36.8% of full load. Global routing left 2 tracks
of overflow on 2 gcell edges at 26% of the routing resources (1 track
in run 44, on one gcell edge of the statistics unit beside the
noise-floor SRAM), so the layout went on to detailed routing.

Run 43 is the first 6-lane layout, ``make gds`` from synthesis and
``signoff run --only slack,electrical,clocks``: all three passed,
setup +0.598 ns at the slow corner and hold +0.032 ns at the fast
corner, with 0 router markers and 0 antenna violations. Its hold and
delay cells came to 1,261 (772 hold cells and 489 delay cells, 181 of
them both), over the target of 1,210. ``make hold-cells`` put 478 of
the hold cells in one class, data between second-level registers of
one first-level gate, all of them on paths from the slot pool's
active bits to the selection snapshot::

    hold_cells: hold   data L2->L2 same-first-level                    478    451     25.51    -0.262      0.01    -0.286    -0.234     0.035

The snapshot copies the 512 active bits in one cycle without logic.
The active bits sit behind 16 gates of 32 registers and the snapshot
behind one gate of 512, whose tree lay about 0.4 ns later at the slow
corner: the clock balance padded every gate to the arrival of 95% of
them (2.696 ns), and the snapshot's latest register stood at 3.092 ns
above it. At the fast corner the paths had a skew of -0.26 ns and a
hold cell each.

The clock balance now lets the 16 active-bit gates follow the
snapshot gate's latest arrival less 0.2 ns (``CTS_GATE_FOLLOW``,
commit ``9d9d17e``)::

    Gate subtrees: latest register 1.331 to 3.092 ns, target 2.696 ns
    Gate subtrees: 16 gates follow u_scheduler.u_slot_pool.u_snapshot_gate.u_cell to 2.892 ns
    Gate subtrees: 668 cells in 5 rounds, latest register 2.647 to 3.092 ns

Run 44 rebuilt the layout from the clock tree on with that change and
passed the same three checks, setup +0.732 ns and hold +0.032 ns. The
class fell from 478 hold cells to none, the hold cells from 772 to 300
and the hold and delay cells together to 787. Paths into the active
bits kept at least 0.17 ns of hold slack at the fast corner before the
change and the paths out of them more than 4.9 ns of setup slack, so
the later clock cost neither. The project's checks and the power check
passed on run 44's layout.

The metal-only ECO rehearsal on a copy of run 44's layout passed its
six sign-off checks (``metal_eco_rehearsal.rst``, section 5), and a
separate ``signoff run signoff/sprt_verifier_metal.toml --only rtl``
(8 minutes) compared the rehearsed netlist with the RTL copy whose
revision is 0x02 and passed 7 of 7 items, with 100 of 27,719 compare
points on random cycles as on the release.

Run 45 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``876318c`` (44 minutes, 8 threads, the flow at its pinned 6). Its
layout is byte for byte that of run 44 (the DEF compared). A first
start of the same command in the same checkout was stopped after 7
minutes, because the folder beside the checkout held no copy of the
lock and the lock check would have had nothing to compare; the flow
stages that it had built were kept, since their inputs had not
changed. The sign-off gave **SIGNOFF OPEN**: 28 checks passed, the
kit's extra DRC rules and the lock among them, and the mutant check is
open on its row in ``tb/pending`` (25 of 30 under a bar of 26,
``mutants_4_0.rst``); frozen, rebuilt, levels, faults and record were
not applicable, and the run's figures were written to
``runs/signoff.csv``. Every project check passed
(``excerpts/signoff_run45.txt``): floorplan 50 of 50, scan shift
through seven chains of 1,102 flops and one of 1,101, four-state reset
11 of 11, no TopMetal2, spares 620 of 620 and the planted spare faults
found, clock report, gated flops 98.2% (8,748 of 8,911), hand-off views
21 and 3, the abstract against release 3.0's (7 of 7: names,
directions, layers, edges and order equal) and the power workloads 12
of 12 at the release 4.0 targets. Coverage was 99.9% of lines and
98.9% of branches, static IR drop 0.030%, and the sign-off's own
synthesis counted 39,942 cells, five fewer than the project's report.
The final netlist's ``rtl`` check leaves 100 of 27,719 compare points,
the multiplier's halves, on 20,000 random cycles.

Run 46 is ``signoff run --release`` on run 45's layout in the same
checkout (``excerpts/signoff_release_4_0.txt``, 14 minutes): **SIGNOFF
FAIL** on the mutant check alone, since a release allows no open item;
29 checks passed, the record check against run 45's figures among them
(17 of 17). Its mutant check gave run 45's result again (25 of 30, with
22 and 28 proved equivalent). It left out the kit's extra DRC rules,
which it does not run above 10,000 cells (they passed in run 45), and
did not check density. Release 4.0 is therefore not signed off.

2. Cells and area
=================

The cells and area after synthesis (``make synth`` at ``LANES`` = 6)
are given by unit in the following table, against release 3.0 at
eight lanes (specification section 18.4).

=====================  ===========  ===========  ===========  ==========
Unit                   Cells 3.0    Cells 4.0    um2 3.0      um2 4.0
=====================  ===========  ===========  ===========  ==========
Dwell scheduler        9,336        9,178        184,759      181,822
Statistics unit        10,341       9,417        179,442      156,996
Lane (each)            2,990        2,992        49,061       49,051
Lanes (all)            23,920       17,952       392,486      294,307
Other units            3,805        3,400        494,179      484,643
Total                  47,402       39,947       1,250,866    1,117,768
=====================  ===========  ===========  ===========  ==========

The target of at most 40,000 cells is met by 53. By kind (``make
unit-kinds``, block totals) the cells and area are given in the
following table.

=======================  ===========  ===========  ===========  ===========
Kind                     Cells 3.0    Cells 4.0    um2 3.0      um2 4.0
=======================  ===========  ===========  ===========  ===========
Flops                    10,344       8,815        507,845      432,633
Enable and reset logic   1,915        1,498        17,637       13,880
Multiplexers             11,057       9,024        106,363      86,789
Adders and comparators   15,792       13,244       167,457      140,660
Slot search              1,007        1,009        9,690        9,701
Tables                   757          648          7,971        6,848
Clock gates              322          276          8,546        7,243
Control and other logic  3,461        3,141        29,682       27,151
Buffers and inverters    2,742        2,287        18,126       15,313
SRAM macros              5            5            377,549      377,549
=======================  ===========  ===========  ===========  ===========

The two lanes removed take 5,984 cells. The statistics unit loses 924
with two lanes' per-lane registers, and the scheduler 158 with the
loader's and selector's per-lane state. The slot pool is independent
of the lane count.

The layout's figures are given in the following table.

=================================  ===================  ===================
Quantity                           Release 3.0          Release 4.0
=================================  ===================  ===================
Die (um)                           2091.84 x 1394.82    1972.80 x 1315.44
Die area (um2)                     2,917,740            2,595,100
Standard cells after placement     54,772               46,499
Utilization after placement        51.9%                51.9%
Standard cells in the layout       60,804               51,466
Cell area (um2)                    1,140,035            967,732
Utilization after routing          53.7%                53.7%
Hold cells                         612                  300
Delay cells (clock tree among)     598 (366)            487 (316)
Spare cells                        1,470 (2.42%)        1,344 (2.61%)
Farthest cell from a cluster       108.1 um             111.8 um
Global route overflow (tracks)     2                    1
=================================  ===================  ===================

The die is 11.1% smaller than release 3.0's. The scan chains hold
seven of 1,102 flops and one of 1,101 (release 3.0: 1,293).

3. Timing
=========

Slack from the sign-off of run 45 (equal to run 44's), in ns, is given
in the following table against release 3.0's (run 41).

=======  ======  ===========  ===========  ===========  ===========
Mode     Corner  Setup 3.0    Setup 4.0    Hold 3.0     Hold 4.0
=======  ======  ===========  ===========  ===========  ===========
func     slow    +0.851       +0.732       +0.175       +0.149
func     typ     +1.888       +1.981       +0.096       +0.093
func     fast    +2.439       +2.498       +0.018       +0.032
shift    slow    +16.113      +15.919      +0.104       +0.149
shift    typ     +18.832      +18.843      +0.046       +0.093
shift    fast    +19.222      +19.195      +0.018       +0.032
=======  ======  ===========  ===========  ===========  ===========

The worst setup path at the slow corner is lane 3's carrier NCO
(``carrier.step[1]`` to ``carrier.phase[30]``), the 32-bit loop of
the requirements' risks; in run 43 it was the noise-floor SRAM's read
register into the LLR update (+0.598 ns). The clock's slew at the register pins is 101.7 ps
(106.7), its sign-off skew 1.208 ns (1.107), the port skew 0.823 ns
(0.836) and the mean arrival of ``clk`` 2.557 ns at the slow corner
(2.683).

4. Hold cells
=============

``make hold-cells`` (shift, fast corner) sorts the hold cells of run
44's layout as the following table gives, in release 3.0's classes.

==============================================  ==========  ==========
Class                                           Release     Release
                                                3.0         4.0
==============================================  ==========  ==========
Scan neighbours under one first-level gate      2           4
Scan neighbours under other gates or levels     0           0
Scan neighbours across the ring domain          3           6
Data, L2 to L2 under one first-level gate       280         0
Data, other gates or levels                     1           2
Data, ring domain                               91          122
Data, crossings (timed in shift only)           81          7
Ports and outputs                               154         159
All hold cells and output delay cells           612         300
Clock tree delay cells                          366         316
==============================================  ==========  ==========

Hold cells and delay cells together, counted as for release 3.0, are
787 (300 hold cells, 171 of which are delay cells, and 316 delay cells
in the clock tree: 217 gate pads, 97 leaf pads and 2 on the
always-running tree), against 1,210 and the target of 1,210. Ports and
outputs take the 80 input hold cells of ``port->L1``, the 76 of
outputs and the 3 of scan ports.

5. Power
========

Power from the project's check on run 45's routed netlist (typical
corner, cells and SRAMs, the bench's activity generated for six
lanes) is given in the following table, in mW.

=================  ============  ============  ============
Workload           Release 3.0   Release 4.0   Target
=================  ============  ============  ============
Idle               1.293         1.148         1.293
Two lanes busy     7.811         7.711         7.811
Full load          26.826        20.197        26.826
=================  ============  ============  ============

Idle is 5.7% and two lanes 38.2% of full load (release 3.0: 4.8% and
29.1%). Two lanes are a third of the lanes now, so the ratio rose by
nine points, and it is 1.8 points inside 40%. A lane takes 2.25 mW
busy, and the rest of the block takes 3.2
mW with two lanes busy and 6.7 mW at full load. By clock level, in mW,
the figures of both releases are given in the following table.

=====  ==========  ======  ======  ======  ======  ======  ======  ======  ======
Level  Kind        Cells           Idle            Two             Full
                   3.0     4.0     3.0     4.0     3.0     4.0     3.0     4.0
=====  ==========  ======  ======  ======  ======  ======  ======  ======  ======
0      Buffers     48      27      0.414   0.314   0.414   0.314   0.414   0.314
0      Pads        10      7       0.040   0.031   0.040   0.031   0.040   0.031
0      Gates       45      42      0.074   0.068   0.091   0.083   0.130   0.110
0      Registers   70      67      0.142   0.133   0.142   0.133   0.142   0.133
1      Buffers     475     447     0.060   0.059   0.268   0.319   0.947   0.710
1      Pads        294     228     0.057   0.052   0.246   0.243   0.850   0.559
1      Gates       218     180     0.006   0.004   0.104   0.102   0.387   0.290
1      Registers   1,650   1,576   0.242   0.238   0.698   0.642   1.306   1.054
2      Buffers     1,724   1,453   0.010   0.006   0.741   0.734   2.962   2.188
2      Pads        502     440     0.001   0.001   0.211   0.214   0.806   0.610
2      Registers   8,624   7,172   0.024   0.016   2.827   2.833   11.274  8.456
=====  ==========  ======  ======  ======  ======  ======  ======  ======  ======

Idle fell by 0.145 mW, most of it in the level-0 trunk (27 buffers
against 48), which spans the smaller die.

6. Cases rewritten for six lanes
================================

Four case descriptions refused to build at six lanes with the release
3.0 model, each on its own rule check. Each was rewritten so that its
numbers follow the lane count, keeps its purpose and every check, and
builds and passes at six and eight lanes. At eight lanes every case
folder, the four included, is byte-equal to release 3.0's (``python3
model/generate.py --lanes 8`` into a scratch folder, compared with the
folders of commit ``50d8e2e``). The model is unchanged.

==================  ============================================  ============================================
Case                Why it refused at six lanes                   Change
==================  ============================================  ============================================
``idle_service``    Eight offers after 100 idle epochs, with the  One offer for each lane, at most eight,
                    pointer at slot 1: the selection at cycle 40  spread from cycle 1 to 36 (1, 8, 15, 22, 29
                    took slots 1 to 6, and slots 7 and 0 got no   and 36 at six lanes; the old offsets at
                    verdict (tags 0x60B and 0x604)                eight)
``slots_search``    The pointer moved from slot 4 in steps of     The first selection's size is derived so
                    six, so no selection ended at slot 35; the    that the later full selections end at slot
                    top freed slots were 22 to 27 and the first   35, with the fill and refills from the lane
                    held offer went into slot 25, not 33          count; slots 35 down to 30 are freed, and
                                                                  the first held offer goes into slot 33
``slots_shown``     Seven cuts of six lanes put the pointer at    The cuts are 63 // LANES, and the fill and
                    slot 42, so the served sets no longer         refills follow, so the served sets straddle
                    straddled slot 63                             slot 63 at every lane count (slot 63 active
                                                                  at 4566 after slot 68's release at 4565,
                                                                  the waiting offer into slot 64 at 4570)
``offers_any``      The larger backlog left 21 candidates after   The drain runs until a marker meets an
                    the fixed drain of 8 epochs, and the sweep    empty pool (14 epochs at six lanes, 8 at
                    placed 66 of the 81 probes                    eight), the sweep takes ceil(81 / LANES) +
                                                                  5 epochs, and 512 - LANES slots are filled
                                                                  so that the pool reaches 512
==================  ============================================  ============================================

The lengths at six lanes are 20,527, 12,676, 8,741 and 63,756 stream
cycles (20,527, 11,653, 8,441 and 54,563 at eight).

At six lanes a selection that waits for a cut first pass always starts
by cycle 40 (review R9-2), so the selector's waiting and cut-pass
launches act only at seven lanes or more. ``make bench-lanes`` builds
the cases of the runs ``idle``, ``two_lanes``, ``epochs`` and
``reinit`` at eight lanes and plays them on a copy of the RTL at
``LANES`` = 8; it passed 4 of 4 and runs in CI. Given the 6-lane case
folders in place of its own (``BENCH_LANES_CASES=tests/cases``), it
failed all four runs on the bench's first check (``LANES of the case:
register 0000 reads 53500801, expected 53500601``).

7. Not done
===========

- No layout or sign-off was made at eight lanes from this tree;
  release 3.0 stays buildable from ``f7663c4``.
- The two-lane ratio is 1.8 points inside its limit, and the two-lane
  power 0.10 mW inside release 3.0's figure.
- The loader's context bus toggling (review R8-7) is in the power
  figures but was not measured apart.
