.. ------------------------------------------------------------------
.. README.rst
.. Table of layout runs of the verifier
.. ------------------------------------------------------------------

===========
Layout runs
===========

1. Runs
=======

Runs 1 to 10 start from the placed design of the frozen netlist (56,616
cells after synthesis, 11,957 flops, ``LANES`` = 8), and runs 11 and 12
from that of the netlist with the lane clock gates (56,790 cells). Each
is built with ``make layout-finish gds``. Slacks are in ns on extracted
parasitics, with the constraints' uncertainty and derates, from the
sign-off where the run had one and otherwise from the flow's final
report. Setup is given at the slow corner and hold at the worst corner
and mode. Overflow is counted in tracks at global routing and DRC in
router markers after detailed routing.

The runs are listed in the table below.

===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================
Run  Stage reached    WNS       TNS       Setup     Hold      Overflow  DRC    Cell area     Util.  Record
                      (ns)      (ns)      slack     slack                      (um2)         (%)
===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================
1    GDS              0.000     0.000     +0.455    +0.048    0         0      1,299,829     53.6   ``layout_first_pass.rst``
2    Sign-off         0.000     0.000     +0.455    +0.048    0         0      1,299,829     53.6   ``signoff_first.rst``
3    GDS              0.000     0.000     +0.448    +0.070    0         0      1,301,718     53.7   ``sram_clock_leaves.rst``
4    Final report     0.000     0.000     +0.592    -0.002    -         0      1,279,707     53.0   ``clock_trunk.rst``
5    Sign-off         0.000     0.000     +0.311    +0.026    0         0      1,289,755     53.3   ``clock_trunk_hold.rst``
6    Sign-off         0.000     0.000     +0.161    +0.061    -         0      1,311,826     54.0   ``clock_shift_hold.rst``
7    Sign-off         0.000     0.000     +0.604    +0.025    -         0      1,308,377     53.9   ``clock_setup_margin.rst``
8    Sign-off         0.000     0.000     +0.576    +0.053    0         0      1,309,525     54.0   ``clock_trunk_final.rst``
9    Sign-off         0.000     0.000     +0.374    +0.042    0         0      1,303,050     53.7   ``test_clock_mux.rst``
10   Sign-off         0.000     0.000     +0.397    +0.046    0         0      1,309,351     53.9   ``sram_antenna.rst``
11   Sign-off         0.000     0.000     +0.516    +0.015    29        0      1,364,066     55.7   ``lane_clock_gate.rst``
12   Sign-off         0.000     0.000     +0.386    +0.070    37        0      1,355,212     55.4   ``clock_leaf_pads.rst``
13   Sign-off         0.000     0.000     +0.386    +0.070    37        0      1,355,212     55.4   ``excerpts/signoff_run13.txt``
14   Release          0.000     0.000     +0.386    +0.070    37        0      1,355,212     55.4   ``excerpts/signoff_release.txt``
16   Sign-off, ECO    0.000     0.000     +0.351    +0.069    -         0      1,356,480     55.4   ``eco_release_1_1.rst``
17   Release, ECO     0.000     0.000     +0.272    +0.069    -         0      1,356,531     55.5   ``eco_release_1_1.rst``
18   Sign-off, ECO    0.000     0.000     +0.272    +0.069    -         0      1,356,531     55.5   ``eco_release_1_1.rst``
20   Sign-off, ECO 2  0.000     0.000     +0.269    +0.069    -         0      1,356,774     55.5   ``eco_release_1_2.rst``
21   Release, ECO 2   0.000     0.000     +0.269    +0.069    -         0      1,356,774     55.5   ``excerpts/signoff_release_1_2.txt``
22   Slack, power     0.000     0.000     +0.386    +0.068    20        0      1,348,449     55.2   ``baseline_2_0.rst``
23   Slack, power     0.000     0.000     +0.628    +0.016    6         0      1,340,314     54.9   ``gating_rtl.rst``
24   Slack, power     0.000     0.000     +0.406    +0.076    19        0      1,337,351     54.8   ``clock_always_running.rst``
25   Slack, power     0.000     0.000     +0.660    +0.068    25        0      1,348,725     55.2   ``clock_tree_cells.rst``
26   GDS, power       0.000     0.000     +0.444    +0.099    6         0      1,343,672     55.0   ``release_2_0_gates.rst``
27   Slack, power     0.000     0.000     +0.748    +0.075    4         0      1,339,189     54.9   ``clock_delay_pads.rst``
28   Sign-off         0.000     0.000     +0.748    +0.075    4         0      1,339,189     54.9   ``signoff_2_0.rst``
29   Sign-off         0.000     0.000     +0.743    +0.052    5         0      1,338,724     54.9   ``excerpts/signoff_run29.txt``
30   Release (fail)   0.000     0.000     +0.743    +0.052    -         0      1,338,724     54.9   ``excerpts/signoff_release_2_0.txt``
31   GDS              0.000     0.000     +0.452    +0.088    2         0      1,355,449     55.4   ``hold_recovery_2_1.rst``
32   GDS              0.000     0.000     +0.437    +0.057    -         0      1,341,145     55.0   ``hold_recovery_2_1.rst``
33   GDS              0.000     0.000     +0.437    -0.007    -         0      1,337,313     54.8   ``hold_recovery_2_1.rst``
34   Slack            0.000     0.000     +0.278    +0.027    -         0      1,326,929     54.5   ``hold_recovery_2_1.rst``
35   GDS              0.000     0.000     +0.453    +0.015    -         0      1,325,896     54.5   ``hold_recovery_2_1.rst``
36   Slack, power     0.000     0.000     +0.830    +0.021    6         0      1,317,958     54.2   ``hold_recovery_2_1.rst``
37   Sign-off         0.000     0.000     +0.830    +0.021    6         0      1,317,958     54.2   ``release_2_1.rst``
38   Release          0.000     0.000     +0.830    +0.021    -         0      1,317,958     54.2   ``excerpts/signoff_release_2_1.txt``
39   Slack, power     0.000     0.000     +0.851    +0.018    2         0      1,140,035     53.7   ``release_3_0.rst``
40   Slack, equiv     0.000     0.000     +0.851    +0.018    2         0      1,140,035     53.7   ``release_3_0.rst``
41   Sign-off         0.000     0.000     +0.851    +0.018    2         0      1,140,035     53.7   ``release_3_0.rst``
42   Release          0.000     0.000     +0.851    +0.018    -         0      1,140,035     53.7   ``excerpts/signoff_release_3_0.txt``
43   Slack, power     0.000     0.000     +0.598    +0.032    2         0      961,815       53.4   ``release_4_0.rst``
44   Slack, power     0.000     0.000     +0.732    +0.032    1         0      967,732       53.7   ``release_4_0.rst``
45   Sign-off         0.000     0.000     +0.732    +0.032    1         0      967,732       53.7   ``release_4_0.rst``
46   Release          0.000     0.000     +0.732    +0.032    -         0      967,732       53.7   ``excerpts/signoff_release_4_0.txt``
47   Slack, power     0.000     0.000     +0.150    +0.016    6         0      984,626       54.3   ``release_4_1.rst``
48   GDS, power       0.000     0.000     +0.225    -0.007    8         0      976,047       54.0   ``release_4_1.rst``
49   GDS, power       -0.017    --        -0.017    0.000     8         0      976,278       54.0   ``release_4_1.rst``
50   GDS, power       0.000     0.000     +0.267    -0.009    21        0      958,491       53.3   ``release_4_1.rst``
51   Slack, power     0.000     0.000     +0.207    -0.016    12        0      953,885       53.1   ``release_4_1.rst``
52   GDS              -0.078    --        -0.078    -0.022    16        0      965,379       53.6   ``release_4_1.rst``
53   Slack, power     0.000     0.000     +0.329    -0.008    10        0      955,423       53.2   ``release_4_1.rst``
54   Slack, power     0.000     0.000     +0.184    +0.024    10        0      955,735       53.2   ``release_4_1.rst``
55   Slack, power     0.000     0.000     +0.094    +0.032    7         0      955,445       53.2   ``release_4_1.rst``
56   GDS, power       0.000     0.000     +0.106    -0.008    13        0      959,428       53.3   ``release_4_1.rst``
57   GDS, power       0.000     0.000     +0.214    +0.005    6         0      954,200       53.1   ``release_4_1.rst``
58   GDS, power       0.000     0.000     +0.279    +0.016    13        0      953,322       53.1   ``release_4_1.rst``
59   Stopped          0.000     0.000     +0.094    +0.032    7         0      955,445       53.2   ``release_4_1.rst``
60   Slack, power     0.000     0.000     +0.164    +0.034    15        0      956,082       53.2   ``release_4_1.rst``
61   Slack, power     0.000     0.000     +0.193    +0.038    6         0      954,447       53.1   ``release_4_1.rst``
62   Sign-off         0.000     0.000     +0.193    +0.038    6         0      954,447       53.1   ``release_4_1.rst``
63   Release          0.000     0.000     +0.193    +0.038    -         0      954,447       53.1   ``excerpts/signoff_release_4_1.txt``
64   Release, 137     0.000     0.000     +0.782    +0.038    -         0      954,447       53.1   ``excerpts/signoff_release_4_1.txt``
65   Stopped          0.000     0.000     -         -         5         0      956,559       53.2   ``release_4_2.rst``
66   Sign-off         0.000     0.000     +0.188    +0.035    5         0      956,559       53.2   ``release_4_2.rst``
67   Release          0.000     0.000     +0.188    +0.035    -         0      956,559       53.2   ``excerpts/signoff_release_4_2.txt``
68   Release, 137     0.000     0.000     +0.922    +0.035    -         0      956,559       53.2   ``excerpts/signoff_release_4_2.txt``
69   GDS, power       0.000     0.000     +0.159    +0.046    -         0      954,757       53.2   ``release_4_2.rst``
70   Slack, power     0.000     0.000     +0.139    +0.031    -         0      957,980       53.3   ``release_4_2.rst``
71   Sign-off         0.000     0.000     +0.139    +0.031    9         0      957,980       53.3   ``release_4_3.rst``
72   Release          0.000     0.000     +0.139    +0.031    -         0      957,980       53.3   ``excerpts/signoff_release_4_3.txt``
73   Release, 137     0.000     0.000     +0.815    +0.031    -         0      957,980       53.3   ``excerpts/signoff_release_4_3.txt``
===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================

No run overflowed at global routing. Two gcell edges (three in runs 3,
5 and 8) ended one track over their derated capacity, with free tracks
left on each, and detailed routing closed without a marker. The
overflow of runs 4, 6 and 7 was not kept. Run 4 was built in a scratch
copy of the placed design up to the final report. Runs 5 to 8 reached
GDS and were checked with ``signoff run --only clocks,slack,electrical``
only. Run 9 is the first whole rebuild from synthesis at the pinned
thread count and had a whole sign-off (commit ``e31296b``), which failed
only antenna on one net. Run 10 adds the SRAM input diodes and was
checked with ``signoff run --only antenna,routing,slack,clocks,electrical,placement``.
Run 11 adds the lane clock gates and the 1.5:1 die (commits ``cf926c6``
to ``3af29b3``), rebuilt from synthesis. Its global routing left 29
tracks of overflow on 29 gcell edges, which detailed routing closed.
Run 12 pads the early clock leaves (commit ``ac0d4ad``) and starts from
the placed design of run 11. Its global routing left 37 tracks of
overflow, which detailed routing closed without a marker. Its whole
sign-off passed, and its figures were recorded in ``signoff.csv``.
Run 13 is ``make signoff`` from a clean checkout of commit ``c106bb6``,
rebuilt from synthesis. It gave run 12's layout and figures again,
SIGNOFF PASS with 30 checks (the record check among them) and every
project check passed. Run 14 is the release sign-off (``signoff run
--release``) of run 13's layout. It passed the same 30 checks. It left
out the kit's extra DRC rules, which a release of over 10,000 cells
does not run, and the density rules, which it does not check; the
extra rules had passed in run 13.

Runs 31 to 36 are the layouts of release 2.1 in a development tree,
each rebuilt from synthesis with one change (``hold_recovery_2_1.rst``);
their hold is the flow's final report at the fast corner, except runs
34 and 36, which had ``signoff run --only slack,electrical,clocks``.
Overflow was kept for runs 31 and 36 only. Run 37 is ``make signoff``
from a clean checkout of ``841bf10``, whose layout equals run 36's
byte for byte, and run 38 is ``signoff run --release`` on it.

Runs 39 to 42 are release 3.0, the area-recovered RTL on its own
outline (``release_3_0.rst``). Run 39 is the first layout from
synthesis, checked with ``signoff run --only slack,electrical,clocks``
and the project's checks. Run 40 renames the other-level ties' nets,
which the sign-off's netlist reader had refused, and was checked with
``signoff run --only equiv,slack``. Run 41 is ``make signoff`` from a
clean checkout of ``f7663c4``, whose layout equals run 40's byte for
byte, and run 42 is ``signoff run --release`` on it.

Runs 43 and 44 are release 4.0, release 3.0's RTL at ``LANES`` = 6 on
an outline derived again from its netlist (``release_4_0.rst``). Run 43
is the first layout from synthesis and run 44 rebuilds it from the
clock tree on, with the active-bit groups of the slot pool padded to
follow the snapshot's clock; both were checked with ``signoff run
--only slack,electrical,clocks``, the power check and the count of
hold cells, and run 44 with the project's checks. Run 45 is ``make
signoff`` from a clean checkout of ``876318c``, whose layout equals run
44's byte for byte, and run 46 is ``signoff run --release`` on it.

Runs 47 to 64 are release 4.1, release 4.0's function closed at 160
MHz on its footprint (``release_4_1.rst``). Runs 47 to 52 and 56 to 58,
60 and 61 were built from synthesis in copies of the tree, each with
one change, and runs 53 to 55 in the development tree. Runs with a
``Slack`` stage had ``signoff run --only slack,electrical,clocks`` at
160 MHz; the others give the flow's final report, whose hold includes
the port hold margin. Every run had the power check at 160 MHz but run
52. Run 59 was ``make signoff`` from a clean checkout of run 55's
inputs, stopped during its 160 MHz sign-off. Run 62 is ``make signoff``
from a clean checkout of ``a6da4ec``, whose layout equals run 61's in
every cell and wire, with both grades' sign-offs, the rehearsal and the
project's checks, and runs 63 and 64 are ``signoff run --release`` on
it at 160 and 137 MHz.

Runs 65 to 68 are release 4.2, release 4.1 with the settle time of the
crossings after a compute reset (``release_4_2.rst``). Run 65 was
``make signoff`` from a clean checkout of ``ae8b183``, stopped in its
160 MHz sign-off after the lock check had failed on the testbench; its
build inputs are run 66's, and the revision loads and spare cells that
were read from it stand at the same places in run 66. Run 66 is ``make signoff`` from a clean
checkout of ``c168dad``, with both grades' sign-offs, the rehearsal and
the project's checks, and runs 67 and 68 are ``signoff run --release``
on it at 160 and 137 MHz. Run 69 was a trial in a copy of run 66's
checkout, not landed, with the flow's final report and the power check
at 160 MHz, and run 70 a second one in the same copy, with the power
check and ``signoff run --only slack,electrical,clocks`` at 160 MHz.

Runs 71 to 73 are release 4.3, release 4.2's RTL with the hold repairs
after the tree leaving the sample, candidate and ``vrd_ready`` inputs
to the repairs on the global routes (``release_4_3.rst``). Run 71 is
``make signoff`` from a clean checkout of ``41bc854``, whose routed
database equals run 70's byte for byte, with both grades' sign-offs,
the rehearsal and the project's checks, and runs 72 and 73 are
``signoff run --release`` on it at 160 and 137 MHz.

Runs 16 and 17 are the functional ECO of release 1.1 on run 13's
routed database (``eco_release_1_1.rst``). Run 16 is ``make signoff``
from a clean checkout of commit ``bec76f2``: it rebuilt run 13's layout
and signed it off again (SIGNOFF PASS, the same figures as run 13),
built the ECO layout and signed it off with its own configuration
(SIGNOFF PASS, 30 checks), and ran the project's checks on the ECO
layout, of which only the floorplan check failed, on the balance of
the scan chains. Its figures were recorded in ``signoff.csv``. Run 17
builds both layouts from a clean checkout of commit ``fca1bef``, with
each new register stitched into the shortest chain, and is the release
sign-off (``signoff run --release``) of the ECO layout followed by the
project's checks. Run 18 is ``make signoff`` from a clean checkout of
commit ``8411a25`` (the same build inputs with the recorded figures): both
configurations passed, the ECO's 31 checks with the kit's extra DRC
rules, and every project check passed, with run 17's figures. The ECO
stage's incremental global route reports no
overflow figure of its own, so that column is left empty.

Runs 19 and 20 belong to release 1.2 (``eco_release_1_2.rst``). Run 19
is release 1.2's bench and cases on the release 1.1 RTL (``make
eco2-bench-release``), with no layout, so it has no row in the table:
eleven of the twelve runs passed, and the ``ring`` run failed on the
refused indirect write, which is the reason for the ECO. Run 20 is
``make signoff`` from a clean checkout of commit ``f861381`` (141
minutes): it rebuilt the layouts of releases 1.0 and 1.1, built
release 1.2's ECO on release 1.1's routed database, and signed off all
three configurations (SIGNOFF PASS with 29, 30 and 30 checks, the
kit's extra DRC rules included), and every project check on the
release 1.2 layout passed (``excerpts/signoff_run20.txt``). Its
figures were recorded in ``signoff.csv``, release 1.1's again with
them. Run 21 is the release sign-off (``signoff run --release``) of run
20's release 1.2 layout in the same checkout. It passed 31 checks, the
record check against run 20's figures among them, and left out the
kit's extra DRC rules, which a release of over 10,000 cells does not
run (they had passed in run 20), and the density rules.

Run 22 is the baseline of release 2.0 (``baseline_2_0.rst``): the
folded main tree, whose RTL is release 1.2's, laid out from synthesis
with the release 1.2 flow and checked with ``signoff run --only
slack,electrical,clocks`` and the power workloads. Its global routing
left 20 tracks of overflow on 19 gcell edges, which detailed routing
closed without a marker.

Run 23 is the same flow on the RTL with the first-level clock gates
of release 2.0 (``gating_rtl.rst``), checked the same way. It met the
three power targets (1.802, 9.558 and 31.648 mW).

Runs 24 to 27 change the clock scripts for the new gate levels. Runs
24 and 25 are the release 1.2 RTL with the always-running registers on
a tree of their own (``clock_always_running.rst``) and with smaller
tree cells in smaller clusters (``clock_tree_cells.rst``). Runs 26
and 27 are the release 2.0 RTL with those scripts
(``release_2_0_gates.rst``) and with delay cells ahead of the
balancing pads below the gates (``clock_delay_pads.rst``). Run 26 was
not signed off, so its slacks are the flow's final report's. Runs 22
to 25 and 27 were checked with ``signoff run --only
slack,electrical,clocks``.

Runs 28 to 30 are the sign-off of release 2.0 (``signoff_2_0.rst``).
Run 28 is ``make signoff`` from a clean checkout of commit ``f22a897``,
which rebuilt run 27 and failed only the abstract comparison, on 104
pins that the pin placer had moved. Run 29 is ``make signoff`` from a
clean checkout of commit ``1e65344``, which places every signal pin as
release 1.2's abstract has it: SIGNOFF OPEN with the mutant check open
on its row in ``tb/pending``, every other check passed, every project
check passed, and the figures recorded in ``signoff.csv``.
Run 30 is the release sign-off of run 29's layout: SIGNOFF FAIL on the
mutant check alone, 29 checks passed with the record check, the kit's
extra DRC rules and density left out.

2. Stages
=========

The figures of each stage of run 2 are given in the table below. The
clock tree and global routing stages are timed on estimated
parasitics, the final one on extracted parasitics. Run 3 took 80 s
from the placed design to the GDS, in the same shares.

==================  ==========  ==========  ==========  ==========  ==========  ============  ========
Stage               Setup slow  Setup fast  Hold slow   Hold fast   Time (s)    Cells         Util. (%)
==================  ==========  ==========  ==========  ==========  ==========  ============  ========
Placement           +0.351                                          14          63,871        51.9
Clock tree          +0.203      +2.220      +0.246      +0.100      36          67,448        53.5
Global route        +0.473      +2.239      +0.264      +0.100      17          68,154        53.6
Detailed route                                                      7
Fill                                                                1
Final report        +0.455      +2.251      +0.170      +0.048      4           68,163        53.6
GDS merge                                                           16
==================  ==========  ==========  ==========  ==========  ==========  ============  ========

No stage had a negative slack at either corner, so every TNS was 0.

3. Power
========

The standard-cell power of the three workloads on the routed layout,
from ``make power POWER_STAGE=final``, is given in the table below as
shares of full load. Run 3 was measured again with the test cases of
run 4. The targets are 15 % for idle and 40 % for two lanes.

===  ==========  ==========  ==========  ==========  ==========
Run  Idle        Two lanes   Full load   Idle        Two lanes
     (mW)        (mW)        (mW)        (%)         (%)
===  ==========  ==========  ==========  ==========  ==========
3    8.756       15.735      35.986      24.3        43.7
4    4.650       11.411      31.171      14.9        36.6
5    4.486       11.253      30.840      14.5        36.5
6    4.495       11.312      31.092      14.5        36.4
7    4.494       11.331      31.085      14.5        36.5
8    4.494       11.327      31.093      14.5        36.4
9    4.78        11.64       31.50       15.2        37.0
10   4.784       11.649      31.487      15.2        37.0
11   3.457       11.104      32.966      10.5        33.7
12   4.068       11.852      33.933      12.0        34.9
13   4.068       11.852      33.933      12.0        34.9
16   4.094       11.878      33.962      12.1        35.0
17   4.094       11.878      33.962      12.1        35.0
20   4.095       11.886      33.986      12.1        35.0
22   4.117       11.711      33.568      12.3        34.9
23   1.802       9.558       31.648      5.7         30.2
24   3.662       11.253      33.152      11.1        33.9
25   3.269       10.786      32.340      10.1        33.4
26   1.398       9.299       31.854      4.4         29.2
27   1.304       8.877       30.568      4.3         29.0
28   1.304       8.877       30.568      4.3         29.0
29   1.335       8.984       30.539      4.4         29.4
36   1.307       8.679       29.832      4.4         29.1
37   1.307       8.679       29.832      4.4         29.1
39   1.293       7.811       26.826      4.8         29.1
41   1.293       7.811       26.826      4.8         29.1
43   1.147       7.615       19.894      5.8         38.3
44   1.148       7.711       20.197      5.7         38.2
45   1.148       7.711       20.197      5.7         38.2
47   1.332       9.114       24.079      5.5         37.9
48   1.360       8.944       23.742      5.7         37.7
49   1.424       9.119       23.886      6.0         38.2
50   1.340       8.763       23.191      5.8         37.8
51   1.344       8.859       23.196      5.8         38.2
53   1.336       8.873       23.273      5.7         38.1
54   1.337       8.876       23.275      5.7         38.1
55   1.377       8.895       23.377      5.9         38.1
56   1.410       8.968       23.503      6.0         38.2
57   1.367       8.855       23.298      5.9         38.0
58   1.363       8.758       23.299      5.9         37.6
60   1.370       8.911       23.442      5.8         38.0
61   1.300       8.796       23.108      5.6         38.1
62   1.300       8.796       23.108      5.6         38.1
66   1.350       8.782       23.147      5.8         37.9
69   1.354       8.781       23.122      5.9         38.0
70   1.291       8.750       23.199      5.6         37.7
71   1.291       8.750       23.199      5.6         37.7
===  ==========  ==========  ==========  ==========  ==========

Run 9 is given as the README of its commit recorded it, to two
decimals. From run 47 on the figures are taken at 160 MHz, where the
targets are release 4.0's energy per cycle (1.341, 9.006 and 23.588
mW); release 4.1's figures at 137 MHz are in ``release_4_1.rst``. From run 22 on the powers are cells and SRAMs together, as
the targets of release 2.0 are; the SRAMs take 0.02 mW at most. Run 10 was measured again on its routed layout for the
breakdown by unit in ``lane_clock_gate.rst``.
