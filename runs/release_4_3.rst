.. ------------------------------------------------------------------
.. release_4_3.rst
.. The input ports' hold repair and the sign-off of release 4.3
.. ------------------------------------------------------------------

===============================================================
The Input Ports' Hold Repair and the Sign-off of Release 4.3
===============================================================

1. The miss
===========

Release 4.2 (run 66) missed the idle power target at 160 MHz: 1.350 mW
against 1.341 mW, release 4.0's energy per cycle (Block Specification,
section 20.6), so ``make signoff`` ended with ``power-breakdown-160``
failed. Release 4.1 had measured 1.300 mW on the same function and
footprint. ``release_4_2.rst``, section 7, traces it: the clock tree
came out about 0.2 ns later, the sample port's and the intake's
registers saw the clock 0.150 ns after the mean arrival from which the
input budgets count at the fast corner (0.095 ns in release 4.1), and
the functional hold repair after the tree, on the placement's
estimated parasitics, asked about 0.155 ns of the ``smp_data`` and
``cand_data`` inputs and put 0.25 ns delay cells on 52 of them. These
switch with the stream in idle (0.131 mW of delay cells outside the
units, against 0.060 mW in release 4.1), and after routing the same
paths kept about +0.19 ns of hold slack.

2. The mend
===========

Every hold repair at the tree stage sizes these paths on the
placement's estimate: the functional one, and the one in scan shift
that follows it, which in run 69 (a trial that left the inputs out of
the functional repair alone) put 76 such cells on the same inputs
(idle 1.354 mW). ``flow/cts_repair.tcl`` now sets a hold false path
from the ports of ``CTS_ROUTED_HOLD_PORTS`` (``smp_* cand_*
vrd_ready``, in ``flow/config.mk``) just before each of the two
repairs and removes it just after (``unset_path_exceptions``), so that
the two repairs on the global routes, functional and in scan shift,
take these paths on routed estimates (commit ``41bc854``). No other
step, margin or constraint changed, and the sign-off's hold check times
every path, these among them.

The tree stage of run 71 inserted 94 hold buffers in its functional
repair and 230 in scan shift (run 66: 171 and 232), and the repairs on
the global routes 97 and 54 (run 66: 31 and 23). Run
71's routed database is identical, byte for byte, to that of run 70,
the trial of the same change in a copy of run 66's checkout
(``release_4_2.rst``, section 7).

3. Runs
=======

Run 71 is ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a
clean checkout of ``41bc854``: the 160 MHz layout from synthesis, its
sign-off at both grades, the metal-only ECO rehearsal and every project
check, in 208 minutes. Judged on the flow's own reports, global
routing left 9 gcell edges 9 tracks over their derated capacity, each
with free tracks (run 66: 5), and detailed routing ended with 0
markers.

Runs 72 and 73 are ``signoff run --release`` on run 71's layout in its
checkout, with the 160 MHz and the 137 MHz configuration, run beside
the rehearsal's DRC.

4. Timing and clocks
====================

Sign-off's figures of run 71 at both grades, against release 4.2's
(run 66), are given in the following table. Setup and hold are in ns
at the slow, typical and fast corners.

==========================  ==================  ==================  ==================
Check                       4.2, 160 MHz        4.3, 160 MHz        4.3, 137 MHz
==========================  ==================  ==================  ==================
Setup, func                 +0.188/1.373/1.918  +0.139/1.395/1.935  +0.815/1.920/2.460
Setup, shift                +16.057/19.246/     +16.434/19.462/     +16.434/19.462/
                            21.004              21.133              21.133
Hold, func                  +0.156/0.092/0.035  +0.148/0.082/0.031  +0.148/0.082/0.031
Hold, shift                 +0.156/0.092/0.035  +0.127/0.072/0.031  +0.127/0.072/0.031
Clock skew                  1.223               1.198               1.198
Port skew, shift            0.830               0.817               0.817
Clock slew, typical (ps)    104.1               100.3               100.3
Mean clock arrival, slow    2.747               2.735               2.735
Static IR drop, VDD         0.031%              0.031%              0.027%
==========================  ==================  ==================  ==================

The worst setup path at 160 MHz runs from ``nf_ram``'s read data into
the LLR update's high product half (+0.139 ns), as in releases 4.1 and
4.2; the paths that the repairs on the global routes now size do not
limit setup (the next is ``vrd_ready`` into a verdict entry's gate at
the typical and fast corners). The worst hold path is
``cand_data[20]`` into the intake's record at the slow and typical
corners (+0.148 and +0.082 ns in the functional mode), repaired on the
global routes, and at the fast corner the status snapshot's held word
(+0.031 ns), as in release 4.2.

5. Cells, hold cells and power
==============================

Synthesis is release 4.2's (39,826 cells from ``make synth``, 8,820
flops; the sign-off's size check counts 39,821). The layout holds
50,729 cells (release 4.2: 50,484) in 957,980 um2 (956,559), with a
utilization of 51.79% after placement, as before, and 53.27% after
routing (53.22%). ``make hold-cells`` on run 71's layout counts 475
hold cells (release 4.2: 457) and 577 delay cells (639), 260 of them
both, so 1,052 counted as before (1,096; target 1,210). Spares are
1,344 cells (2.65%), the farthest cell 108.5 um from a cluster; 8,753
of 8,916 flops (98.2%) are behind clock gates.

The project's power check on run 71's layout (typical corner, cells and
SRAMs), against release 4.2's run 66:

============  ==========  ==========  ==========  ==========
Workload      4.2, 160    4.3, 160    4.2, 137    4.3, 137
============  ==========  ==========  ==========  ==========
Idle (mW)     1.350       1.291       1.168       1.117
Two lanes     8.782       8.750       7.530       7.503
Full load     23.147      23.199      19.829      19.874
Idle share    5.8%        5.6%        5.9%        5.6%
Two lanes     37.9%       37.7%       38.0%       37.7%
============  ==========  ==========  ==========  ==========

Every target at 160 MHz is met: idle 1.291 mW against 1.341 mW, two
lanes 8.750 against 9.006 mW, full load 23.199 against 23.588 mW, and
the ratios at both clocks. By unit in idle at 160 MHz, the cells outside
the units take 0.755 mW against 0.814 mW in run 66, of which their logic
(the delay cells among it) 0.168 mW against 0.224 mW; every unit takes
what it took in run 66 to within 0.0002 mW, and the clock network by
level 0.672, 0.399 and 0.026 mW (run 66: 0.675, 0.399 and 0.027). The
figures equal run 70's, the trial of the same change.

6. Sign-off
===========

Run 71 at 160 MHz: **SIGNOFF OPEN**, 25 checks passed (lock, DRC with
the kit's extra rules, LVS, antenna, equivalence, the rtl check with
101 of 27,734 compare points on random cycles as before, crossings,
slack, clocks, electrical, power, IR and the rest), and bench, gatesim,
coverage and mutants open on their rows: the ``ring`` run's case
``idle_commands`` fails at 6.25 ns as in releases 4.1 and 4.2. At 137
MHz: **SIGNOFF OPEN**, 28 passed, the bench 16 of 16, gatesim 24 of 24,
coverage 99.9% of lines and 99.1% of branches, and mutants open (24 of
30 under a bar of 26, with 28 proved equivalent; control 16 of 20; the
survivors 9, 15, 22, 23, 25 and 30 and 90, 95, 100 and 106, as in run
66). Rehearsal: all six checks passed (frozen 8 of 8, no cell added, 6
nets rerouted; routing; antenna; DRC; LVS 12 of 12; equivalence 6 of 6
against the RTL copy at revision 0x02). The metal change rerouted 5
nets in 3 s with every cell as at the start, through
``spare_c06_r06_inv0``, which stays the nearest spare inverter to the
bit's load ``u_ring._1128_`` (127.4 um, with the load and the spares
at release 4.2's places). The spare check, run afterwards in the same
checkout on the rehearsed layout with the expected revision 0x02, read
0x02 (621 of 621). Every project check passed, and ``make signoff``
ended with "every check passed": floorplan 50 of 50, scan shift through
four chains of 1,103 flops and four of 1,102, four-state reset 11 of
11, no TopMetal2, spares 620 of 620 and every planted spare fault
found, clock report, gated flops, hand-off views 21 + 3, the abstract
against release 4.0's 5 of 5, and the power workloads 12 of 12 at 160
MHz and 9 of 9 at 137 MHz.

Run 72, ``signoff run --release`` with the 160 MHz configuration on run
71's layout in its checkout (23 minutes): **SIGNOFF FAIL**, 26 passed
with the record check against run 71 (17 of 17), and bench, gatesim,
coverage and mutants failed, since a release allows no open item. Run
73, the same with the 137 MHz configuration (25 minutes): **SIGNOFF
FAIL** on the mutant check alone (24 of 30), 29 passed with the record
check (17 of 17). Both left out the kit's extra DRC rules, which a
release of over 10,000 cells does not run (they passed in run 71), and
did not check density.

7. CI
=====

CI took 1,242 s alone on the machine in release 4.2, with its five
steps one after another: the model check 400 s, the function step 579
s and the layout steps 257 s. The model check's time is set by one
case, ``offers_any``, which the model explores for about 400 s on one
thread (a probe that generated every case on its own at six lanes gave
428 s for it beside eleven others, 118 s for ``ring_any`` and under 50 s
for each of the rest), and the same case is generated again at eight
lanes for ``make bench-lanes``. The layout steps run on four to six
threads, and one for most of their time.

``.ci/run`` now runs the function step in the foreground and, beside
it, the model check and the layout steps in turn (commit ``8e48c41``).
The model check generates the cases into ``build/ci/cases`` rather than
over the committed ones, which the function step reads at the same
time, and compares each committed case folder with its new one file by
file; on a copy with a changed ``figures.txt`` and a case folder
without a description it failed and named both. The generator starts
the largest committed cases first. The function step builds the
eight-lane cases beside its sign-off runs, which take every core, and
runs the crossing bench at 160 MHz beside the benches at 137 MHz. The
grade's design description is written whole and then moved, since the
early sign-off may read it while the model check writes it again.

CI passed in 602 s (10.0 minutes, 5 steps) in a fresh clone of
``5222a0b`` with an empty HOME, alone on the machine: the function step
598 s, and beside it the model check 480 s and the layout steps 268, 35
and 98 s. It passed in 702 s (11.7 minutes) in a fresh clone of
``8e48c41`` with an empty HOME, beside the 137 MHz sign-off of run 71
in its DRC (one single-core process): the function step 696 s, and
beside it the model check 582 s and the layout steps 244, 34 and 96 s.
A first version of the change, which ran only the layout steps beside
the model check and kept the function step after it (not kept), took
1,078 s beside the 160 MHz sign-off's DRC.

8. Not run and open
===================

* The open items of release 4.1 stand: the ``ring`` run at 6.25 ns on
  the locked case ``idle_commands`` (and the gate-level, coverage and
  mutant checks behind it at 160 MHz), and the mutant check at 137 MHz
  (24 of 30, tried again in run 71 with signoff 1.6d: the same
  survivors).
* The worst hold path in the functional mode at the slow and typical
  corners is now an input path repaired on the global routes
  (``cand_data[20]``, +0.148 ns at the slow corner); the repair on the
  global routes works on estimates of the global routes, and the
  sign-off's figures after detailed routing are the ones that hold.
* The hold check of the crossings runs in local builds and CI only, and
  the crossing bench's compute resets last 4 to 8 cycles, as in release
  4.2.
* CI's model check and layout steps run beside the function step, so a
  failure in them is reported when the function step has ended.
