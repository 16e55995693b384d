.. ------------------------------------------------------------------
.. release_4_2.rst
.. The crossing settle time and the sign-off of release 4.2
.. ------------------------------------------------------------------

==========================================================
The Crossing Settle Time and the Sign-off of Release 4.2
==========================================================

1. The fault
============

Block Specification, section 9.2, holds that a reset of one side of a
crossing never changes data that the other side may be sampling. In
release 4.1 this failed for a compute reset in two of the three
crossings.

* Status snapshot. At the assertion of ``rst_n`` the sending state
  returned to idle and the acknowledge synchronizer cleared, so the
  start condition of a snapshot held in every cycle of the reset and
  the held word's clock gate loaded it at every ``clk`` edge with the
  compute side's reset values. The ring side's request synchronizer
  could still show the request from before the reset and take the held
  word at a ring edge up to two ring cycles after the assertion.
* Memory access crossing. After a compute reset the compute side took
  a still-raised request again from cycle 5 and could load a new
  answer (a write decided again, and refused while ``HALT`` had not
  yet been transferred back) while the ring side's acknowledge
  synchronizer still showed the answer from before the reset and the
  ring side was about to take it.

The configuration transfer was checked against the same rule. Its held
word is loaded only at a ring edge, with the ring side idle, and the
compute side takes it within three ``clk`` cycles of the request's
rise, less than one ring period, so no ring edge falls between the
request and the capture. It needs no change, and the hold check below
reports nothing for it in any run.

2. The mend and its test
========================

A settle counter in the ring slave's compute side (``settle_count``,
five flops behind the clock gate ``u_settle_gate``, which closes when
the count ends) is cleared by the compute reset and counts 24 ``clk``
cycles after it: three ring periods at 6.25 ns, three and a half at
7.30 ns. Until it ends the compute side starts no status snapshot and
takes no indirect access (commit ``ae8b183``).

The test is ``tb/crossing_holds.sv``, bound into the three crossings in
local builds. It reports a data register that changes while the side
that takes it can see the request (or the acknowledge of an answer)
through its synchronizer and has not yet taken it. The window is formed
on the taking side alone, so it holds across a reset of the sending
side. The stimulus is ``tb/crossing_resets_tb.sv`` (``make
bench-crossings``), a bench of its own that drives the block at its
ports: a compute reset of 4 to 8 cycles in each of 64 ``clk`` cycles
after the frame of an indirect write under ``HALT``, then 200 compute
resets at phases spread evenly over one ring period while the status
snapshot repeats. The locked testbench cannot take new scenes (the
sign-off's lock check failed in run 65 on a first version that added
them to its ``resets`` run, and that file was restored), but its local
builds also carry the hold check.

Results before the mend (for the crossing bench the copy of ``make
check-crossing-holds-bad``, whose settle term is removed; for ``make
bench`` the RTL of ``ce593d3``) and after it:

====================================  ==================  ==================
Run                                   Before the mend     After the mend
====================================  ==================  ==================
``make bench-crossings`` at 7.30 ns   271 snapshot and    PASS
                                      1 answer changes
``make bench-crossings`` at 6.25 ns   246 snapshot and    PASS
                                      3 answer changes
``make bench`` at 7.30 ns             hold check fires    12 of 12
                                      in ``resets``
``make bench`` at 6.25 ns             hold check fires    11 of 12 (``ring``,
                                      in ``resets``       listed)
====================================  ==================  ==================

The locked testbench's ``resets`` run, built with the check bound in
and the RTL before the mend (commit ``ce593d3``) and run with the check
reporting every change, found the snapshot's word changed in its window
42 times at 7.30 ns and 72 times at 6.25 ns, and the answer never; only
the crossing bench's compute resets after an indirect write reach the
answer.

With the mend, after a compute reset an indirect access is taken in
cycle 28 at the earliest, where it was cycle 6 (interface
specification, section 3.2, row 31), and the compute side takes the word of its first status snapshot in
cycle 27 at the earliest, where it was cycle 1. A probe that printed
the cycle of each after every compute reset of ``make bench-crossings``
found the first snapshot's word taken in cycle 27 after each of the
265 resets, and the 64 accesses taken from cycle 28 on, at both
periods.

3. Runs
=======

Run 65 was ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a
clean checkout of ``ae8b183``, the mend with the first version of its
test. Its lock check failed on ``tb/sprt_verifier_tb.sv``, a locked
file to which that version had added its scenes, and the run was
stopped during its 160 MHz sign-off, after its layout and the
sign-off's timing, power, IR and routing checks had passed. Its layout
served to find the spare inverter nearest to revision bit 1 for the
metal change list (``c168dad``). Its build inputs are run 66's, and the
same search on run 66's layout gave the same loads, places and
distances; the two layouts were not compared further, since run 65's
build folder was then overwritten by a rebuild at another thread
count, which was stopped.

Run 66 is ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a
clean checkout of ``c168dad``: the 160 MHz layout from synthesis, its
sign-off at both grades, the metal-only ECO rehearsal and every project
check, in 195 minutes. The flow itself is release 4.1's, unchanged, and
the layout closed at the first build, judged on the flow's own reports:
placement at 51.79% and setup +0.016 ns at the slow corner before the
tree, global routing with 5 gcell edges 5 tracks over their derated
capacity (every one with free tracks; release 4.1: 6) and setup +0.289
ns, and 0 router markers after detailed routing.

Runs 67 and 68 are ``signoff run --release`` on run 66's layout in its
checkout, with the 160 MHz and the 137 MHz configuration.

4. Timing and clocks
====================

Sign-off's figures of run 66 at both grades, against release 4.1's
(run 62), are given in the following table. Setup and hold are in ns at
the slow, typical and fast corners.

==========================  ==================  ==================  ==================
Check                       4.1, 160 MHz        4.2, 160 MHz        4.2, 137 MHz
==========================  ==================  ==================  ==================
Setup, func                 +0.193/1.350/1.908  +0.188/1.373/1.918  +0.922/1.898/2.443
Setup, shift                +16.296/18.603/     +16.057/19.246/     +16.057/19.246/
                            19.046              21.004              21.004
Hold, func                  +0.186/0.099/0.038  +0.156/0.092/0.035  +0.156/0.092/0.035
Hold, shift                 +0.148/0.099/0.038  +0.156/0.092/0.035  +0.156/0.092/0.035
Clock skew                  1.256               1.223               1.223
Port skew, shift            0.856               0.830               0.830
Clock slew, typical (ps)    109.1               104.1               104.1
Mean clock arrival, slow    2.579               2.747               2.747
Static IR drop, VDD         0.037%              0.031%              0.027%
==========================  ==================  ==================  ==================

The worst setup path at 160 MHz runs from ``nf_ram``'s read data into
the LLR update's high product half (+0.188 ns), as in release 4.1. The
worst hold path at the fast corner ends on the status snapshot's held
word (+0.035 ns), from the void count, which the held word now takes
only once the settle count has ended.

5. Cells and area
=================

Synthesis at 6.25 ns gives 39,826 cells (release 4.1: 39,922): lanes
17,868 (6 x 2,978, unchanged), statistics unit 9,481 (9,556),
scheduler 9,088 (9,117) and the other units 3,389 (3,381), the ring
slave 1,892 of them. The settle counter adds five flops and one clock
gate (8,820 flops); the statistics unit and the scheduler, whose RTL is
unchanged, come out as synthesis gives them for the new netlist. The layout holds 50,484
cells (50,431) in 956,559 um2 (954,447), with a utilization of 51.79%
after placement and 53.22% after routing (51.77%, 53.13%).

6. Hold cells and clock tree
============================

``make hold-cells`` on run 66's layout counts 457 hold cells (release
4.1: 310) and 639 delay cells (502), 322 of them both, so 1,096 counted
as release 4.0's 787 and release 4.1's 812 were (target 1,210). By
class at the fast corner in scan shift, the crossing paths from the
ring registers to first-level gated registers took 224 hold cells
(release 4.1: 28) and the input ports 79 cells of 15.74 ns in all (76
cells of 6.14 ns). The hold cell sort stopped on two chains that serve
logic alone before the crossing's register (on the configuration
transfer's shift field); it now follows such a chain's fan-out to its
first register (``scripts/hold_cells.tcl``).

The trunk flattening of release 4.1 acted: the tree builder put three
cells between the root and six leaf drivers (release 4.1: five, with
none between), and they were removed. The clock tree as a whole came
out later than release 4.1's. The gate subtrees follow the latest
register of any gate, and that register, on the slot pool's snapshot
gate, arrived at 3.304 ns at the slow corner (release 4.1: 3.125 ns),
so the target of every gate rose from 2.679 to 2.910 ns and the mean
clock arrival at sign-off from 2.579 to 2.747 ns. Skew and slew fell
(1.223 ns, 104.1 ps).

7. Power
========

The project's power check on run 66's layout (typical corner, cells and
SRAMs), against release 4.1's run 62:

============  ==========  ==========  ==========  ==========
Workload      4.1, 160    4.2, 160    4.1, 137    4.2, 137
============  ==========  ==========  ==========  ==========
Idle (mW)     1.300       **1.350**   1.126       1.168
Two lanes     8.796       8.782       7.543       7.530
Full load     23.108      23.147      19.797      19.829
Idle share    5.6%        5.8%        5.7%        5.9%
Two lanes     38.1%       37.9%       38.1%       38.0%
============  ==========  ==========  ==========  ==========

At 160 MHz idle misses its target of 1.341 mW (release 4.0's energy per
cycle) by 0.009 mW; two lanes and full load meet theirs (9.006 and
23.588 mW). ``make signoff`` therefore ends with ``power-breakdown-160``
failed.

The cause was traced in the breakdown by unit and level and in a dump
of every cell's idle power, made the same way on a rebuild of release
4.1 from ``a6da4ec`` in a checkout of its own (its layout and figures
equal run 62's: 50,431 cells, idle 1.300 mW). The clock network is
unchanged in idle (levels 0, 1 and 2: 0.675, 0.399 and 0.027 mW, against
0.668, 0.404 and 0.026), and so is every unit. The difference lies in
the cells outside the units: 0.225 mW against 0.178 mW. Delay cells
there take 0.131 mW in idle (58 of ``dlygate4sd3``, 98 of
``dlygate4sd2``, 166 of ``dlygate4sd1``), against 0.060 mW in release
4.1 (85 of ``dlygate4sd1``, 49 of ``dlygate4sd2``). The largest are
0.25 ns cells on 52 of the ``smp_data`` and ``cand_data`` inputs in
front of the sample port's and the intake's registers, which switch
with the stream. The functional hold repair after the tree inserted
them: at the fast corner those registers see the clock 0.150 ns after
the mean arrival from which the input budgets count, against 0.095 ns
in release 4.1, and one such path, ``cand_data`` into
``u_intake.record_data[43]``, keeps +0.192 ns of hold slack with its
0.247 ns cell, where release 4.1 needed a ``buf_4`` of 0.051 ns. The
flow's log of the tree stage shows why the cells are so large: its
first hold repair, on the placement's estimated parasitics, saw its
worst endpoint at ``u_sample_port.group_data[7]`` with -0.105 ns and
repaired every endpoint to its margin of +0.05 ns, so it asked about
0.155 ns of the sample and candidate inputs; after routing the same
paths keep about +0.19 ns. In release 4.1 the worst endpoint of that
repair was a crossing register (-0.205 ns), and the input paths were
not among the large ones. No layout was built to mend this in this
release: a new layout needs a whole sign-off at both grades, which took
195 minutes in run 66.

Run 69 tried one step toward it in a copy of run 66's checkout, not
landed: the input ports were left out of the tree stage's functional
hold repair (a hold false path from every input for that repair
alone), so that the repair on the global routes would take them. The
repair in scan shift that follows it at the same stage then saw the
same inputs at -0.134 ns (``u_sample_port.group_data[7]``) and put 76
cells of 0.25 ns on them (310 hold buffers in that repair, against
232), and idle came out at 1.354 mW (two lanes 8.781, full 23.122 mW;
the flow's final setup +0.159 ns, hold +0.046 ns at the fast corner).
Both repairs at the tree stage work on the placement's estimate, which
in run 66 asked about 0.14 ns more of these inputs than the routed
layout needs. Run 70, in the same copy and also not landed, left ``smp_*``,
``cand_*`` and ``vrd_ready`` out of both repairs at the tree stage, each
time by a hold false path from those ports set just before the repair
and removed just after it (``unset_path_exceptions``) in
``flow/cts_repair.tcl``, so that the two repairs on the global routes,
functional and in scan shift, take them on routed estimates (97 and 54
hold buffers there, against 31 and 23 in run 66). The power check at
160 MHz passed: idle 1.291 mW, two lanes 8.750 mW, full load 23.199 mW
(5.6% and 37.7%). ``signoff run --only slack,electrical,clocks`` at
160 MHz passed its three checks: setup func +0.139/+1.395/+1.935 ns
(slow, typical, fast), shift +16.434/+19.462/+21.133 ns, hold func
+0.148/+0.082/+0.031 ns and shift +0.127/+0.072/+0.031 ns, skew 1.198
ns, port skew 0.817 ns, slew 100.3 ps. It has 475 hold cells and 577
delay cells (260 both: 1,052 against 1,210) and 50,729 cells in 957,980
um2 (53.27% routed), 0 router markers. Its other checks (DRC, LVS,
antenna, equivalence, the bench on its netlists, the project's checks
and the 137 MHz grade) were not run, since a whole ``make signoff``
takes over three hours. That change is the next step: applied to the
tree and taken through ``make signoff`` it would close the idle target.

8. Sign-off
===========

Run 66 at 160 MHz: **SIGNOFF OPEN**, 25 checks passed (lock, DRC with
the kit's extra rules, LVS, antenna, equivalence, the rtl check with
100 compare points on random cycles as before, crossings, slack,
clocks, electrical, power, IR and the rest), and bench, gatesim,
coverage and mutants open on their rows: the ``ring`` run's case
``idle_commands`` fails at 6.25 ns as in release 4.1. At 137 MHz:
**SIGNOFF OPEN**, 28 passed, the bench 16 of 16, gatesim 24 of 24,
coverage 99.9% of lines and 99.1% of branches, and mutants open (24 of
30 under a bar of 26, control 16 of 20; the same survivors as release
4.1's). Rehearsal: all six checks passed (frozen 8 of 8, no cell
added, 6 nets rerouted; routing; antenna; DRC on 862 rules with no
violation; LVS 12 of 12; equivalence 6 of 6 against the RTL copy at
revision 0x02). The metal change itself rerouted 5 nets in 3 s with
every cell as at the start. The spare check, run afterwards in the same
checkout on the rehearsed layout with the expected revision 0x02 (``make
check-spares REVISION_EXPECTED=0x02`` with ``SPARES_DEF`` on the
rehearsal's final DEF), read 0x02 with bit 1 through
``spare_c06_r06_inv0`` (621 of 621). Every project check passed but the 160 MHz
power target: floorplan 50 of 50, scan shift through four chains of
1,103 flops and four of 1,102, four-state reset 11 of 11, no TopMetal2,
spares 620 of 620 (1,344 cells, 2.66%, farthest cell 108.5 um) and
every planted spare fault found, clock report, gated flops 98.2%
(8,753 of 8,916), hand-off views 21 + 3, the abstract against release
4.0's 5 of 5.

Run 67, ``signoff run --release`` with the 160 MHz configuration on run
66's layout in its checkout (22 minutes): **SIGNOFF FAIL**, 26 passed
with the record check against run 66 (17 of 17), and bench, gatesim,
coverage and mutants failed, since a release allows no open item. Run
68, the same with the 137 MHz configuration (20 minutes): **SIGNOFF
FAIL** on the mutant check alone (24 of 30), 29 passed with the record
check (17 of 17). Both left out the kit's extra DRC rules, which a
release of over 10,000 cells does not run (they passed in run 66), and
did not check density.

CI passed in 1,454 s (24.2 minutes, 5 steps) in a fresh clone of
``c168dad`` with an empty HOME, beside run 66, and in 1,242 s (20.7
minutes) in a fresh clone of ``959ffc0``, alone on the machine.

9. Not run and open
===================

* Idle power at 160 MHz, 1.350 mW against 1.341 mW (section 7). The
  layout is not signed off for power.
* The open items of release 4.1: the ``ring`` run at 6.25 ns on the
  locked case ``idle_commands`` (and the gate-level, coverage and
  mutant checks behind it at 160 MHz), and the mutant check at 137 MHz
  (24 of 30).
* The hold check of the crossings runs in local builds and CI only; the
  sign-off's bench may not reach inside the design. It judges a
  simulation without delays, so it shows that a data register changes
  in its window, not the metastability that would follow.
* The crossing bench's compute resets are 4 to 8 cycles long; resets
  longer than that were not swept.
