.. ------------------------------------------------------------------
.. release_4_1.rst
.. The 160 MHz grade and sign-off of release 4.1
.. ------------------------------------------------------------------

==============================================
The 160 MHz Grade and Sign-off of Release 4.1
==============================================

1. Attempts
===========

Release 4.1 closes release 4.0's function at 160 MHz (6.25 ns) on
release 4.0's footprint and pins, and the same layout is signed off at
137 MHz as well (specification, section 20). Release 4.0's routed
layout, timed at 6.25 ns by ``make path-classes``, missed by 0.325 ns
on the carrier NCO loop, 0.266 ns on the statistics multiplies, 0.214
ns on the mixer's table lookup, 0.159 ns on the accumulators and
0.021 ns in the scheduler (specification, section 20.2). Every attempt
below was built with ``make gds`` from synthesis on commit-ready
inputs, judged on the flow's own placement, global-route and final
reports and the layout picture, and, where it was carried further,
with ``signoff run --only slack,electrical,clocks`` at 160 MHz and the
project's power check at 160 MHz.

Run 47 took release 4.0's flow with the 160 MHz constraints alone.
Synthesis at 6.25 ns gave 41,050 cells (release 4.0: 39,947), and the
adds and multiplies came out in faster forms: the carrier NCO's data
path fell from 5.862 to 5.206 ns. Sign-off timing passed at +0.150 ns
setup and +0.016 ns hold, with no RTL change, but the energy per cycle
rose above release 4.0's::

    PASS idle target: 1.332 mW, target 1.34 mW
    FAIL two_lanes target: 9.114 mW, target 9.01 mW
    FAIL full target: 24.079 mW, target 23.59 mW

Against release 4.0's figures times 160/137 the logic took 0.308 mW
more at full load and the clock network 0.195 mW more. Two causes were
found in the repair logs and the breakdown. Setup repair kept the
larger cells of paths that had slack to spare, and its worst path at
the tree was scan enable to the scan-enable pins of the ring
registers, -0.202 ns: the layout frees scan enable in the functional
mode for hold repair, with 40% of the period as its input delay, and
the repair grew the scan-enable tree from release 4.0's 2,043 cells to
2,885.

Runs 48 to 52 tried one measure at a time on copies of the tree.
Giving spare slack back to area and power in timed placement and
repair (run 48) took two lanes to 8.944 mW and full load to 23.742 mW,
but idle rose to 1.360 mW. A price on switching in synthesis (run 49)
lost setup (-0.017 ns in the flow) and idle rose to 1.424 mW, so it was
dropped. With scan enable's functional setup budget taken out of the
layout as well (run 50) all three targets were met, idle by 1 uW.
Synthesis at high effort (run 51) gave 39,922 cells at 6.25 ns, inside
release 4.0's cell target of 40,000, but sign-off hold in shift missed
by 0.016 ns at the fast corner on a scan hop from the ring registers
(``ring_out_data[34]`` to ``rec_bank0.read_pending``). A tree built
without regard to the data paths (run 52) missed setup by 0.078 ns in
the flow and was dropped.

Run 53 combined high-effort synthesis, spare slack given back, scan
enable out of functional setup repair, pins taken from release 4.0's
abstract (``PIN_MODE`` exact) and shift pads on the ring clock mux
built from delay cells. The six buffer pads on the mux's ``clk`` input
had taken 0.024 mW in idle, since they switch in every functional
cycle although only shift uses them. Power was met (idle 1.336, two
lanes 8.873, full 23.273 mW), but the same scan hops missed hold in
shift by 0.008 ns. Hold in shift had been repaired only after the
tree, on placement estimates, and the functional repairs after it took
the margin. Run 54 repaired shift hold again on the global routes (26
hold cells) and passed sign-off timing at both grades (+0.184 ns
setup, +0.024 ns hold at 160 MHz), with idle at 1.337 mW. Its
four-state check failed::

    FAIL scan_out[5]: unknown in 137 of 137 samples, first at 788 ns

Chain 5 ended on ``u_ring.u_memory_access.result_data[43]``, a held
data flop of the memory access crossing that has no reset, so
``scan_out[5]`` stayed unknown after reset in the functional mode. The
stitcher now ends and starts chains only on flops with a reset. Run
55, with that fix, passed the four-state check and sign-off timing
(+0.094 ns, +0.032 ns), but idle rose to 1.377 mW, 0.036 mW over.

The idle figure moved by up to 0.07 mW between layouts of the same
netlist. The breakdown by instance in idle gave the cause. Two kinds
of cells that switch in every idle cycle made the difference:

====================================  =========  =========  =========
Idle power (mW)                       Run 50     Run 55     Run 61
====================================  =========  =========  =========
Clock trunk above the gates           0.218      0.255      0.231
Cells of the trunk                    6          9          6
Hold cells that switch in idle        0.145      0.144      0.086
Idle, all                             1.340      1.377      1.300
====================================  =========  =========  =========

The tree builder had split the trunk above its five leaf drivers into
branch levels where the placement spread them (three more inverters in
run 55, a deeper split in runs 56 to 58), and the port hold margin of
0.10 ns, set before hold was repaired on the global routes, put a 0.25
ns delay cell on each of 80 candidate and sample inputs, which kept
+0.23 ns of hold at sign-off and switched with the testbench's port
activity. A stronger root (run 56) and a longer allowed distance
between tree cells (equal to run 55) did not help, and a port margin of
0.04 or 0 ns alone (runs 57 and 58) took the hold cells out but drew a
deeper trunk. Run 60 hung the trunk's leaf drivers on the root after
the tree (1.370 mW), and run 61 did that with a port margin of
0.02 ns: idle 1.300 mW, two lanes 8.796 mW, full load 23.108 mW,
sign-off timing +0.193 ns and +0.038 ns at 160 MHz and a pass at 137
MHz, and every project check passed. Run 61's inputs are those of
commit ``cc55560``.

The runs are summarized in the following table. Setup and hold are the
sign-off's where it ran and passed its slack check, and otherwise the
flow's final report, whose hold includes the port margin; runs 51 and
53 give the flow's setup beside the sign-off's hold miss.

===  ==========================================  ========  ========  =======  =======  ======
Run  Change                                      Setup     Hold      Idle     Cells    Util.
                                                 (ns)      (ns)      (mW)              (%)
===  ==========================================  ========  ========  =======  =======  ======
47   160 MHz constraints alone                   +0.150    +0.016    1.332    53,524   54.34
48   Spare slack back to area and power          +0.225    -0.007    1.360    52,579   53.99
49   Price on switching in synthesis             -0.017    0.000     1.424    52,434   54.00
50   48 and scan enable out of setup repair      +0.267    -0.009    1.340    51,251   53.29
51   50 and synthesis at high effort             +0.207    -0.016    1.344    50,304   53.11
52   50 and a tree without timing                -0.078    -0.022    --       51,633   53.57
53   51, exact pins and delay-cell shift pads    +0.329    -0.008    1.336    50,330   53.17
54   53 and shift hold on the global routes      +0.184    +0.024    1.337    50,354   53.18
55   54 and chains ending on reset flops         +0.094    +0.032    1.377    50,243   53.17
56   55 and an x8 trunk root                     +0.106    -0.008    1.410    51,044   53.33
57   55 and a port hold margin of 0.04 ns        +0.214    +0.005    1.367    50,464   53.12
58   55 and a port hold margin of 0 ns           +0.279    +0.016    1.363    50,344   53.09
60   55 and the trunk without branch levels      +0.164    +0.034    1.370    50,530   53.20
61   60 and a port hold margin of 0.02 ns        +0.193    +0.038    1.300    50,431   53.13
===  ==========================================  ========  ========  =======  =======  ======

Cells are those of the final layout with fill and taps left out, and
the utilization is the routed one. Run 59 was ``make signoff`` from a
clean checkout of run 55's inputs, stopped after its 160 MHz sign-off
once run 61 had shown the idle fix (section 5).

2. Judged before routing
========================

Each attempt was read at placement and at global routing before its
detailed routing, from the flow's stage reports, ``make path-classes``
on the stage's database and the placement picture. For run 61 the
placed design reached 51.77% of the core (release 4.0: 51.89%) with
the worst setup slack at -0.477 ns under ideal clocks. That path is
the SRAM read class alone, which the tree recovers by feeding the SRAM
clock pins about 1.4 ns before the registers' mean; with ideal clocks
the carrier NCO had +0.289 ns, the accumulators +0.209 ns and the
statistics multiplies +0.299 ns. Global routing ended with 6 tracks of
overflow on 6 gcell edges after 5,360 on the first routes, setup at
+0.288 ns and hold at +0.051 ns in the flow's estimate, and the
congestion report named single gcells of lane 5, the statistics unit
and the scheduler at 9 tracks of 8. The picture showed the six lanes
on the west side between the record banks, and the statistics unit and
the scheduler beside the LLR banks and the noise-floor SRAM, as in
release 4.0. Detailed routing then closed without a marker.

3. Timing
=========

Sign-off's slack of run 62 (160 MHz) and of the same layout at 137 MHz
is given in the following table with release 4.0's (run 45), in ns.

==========================  ==================  ==================  ==================
Check                       Release 4.0         4.1, 160 MHz        4.1, 137 MHz
                            (slow/typ/fast)     (slow/typ/fast)     (slow/typ/fast)
==========================  ==================  ==================  ==================
Setup, func                 +0.732/1.981/2.498  +0.193/1.350/1.908  +0.782/1.875/2.433
Setup, shift                +15.919/18.843/     +16.296/18.603/     +16.296/18.603/
                            19.195              19.046              19.046
Hold, func                  +0.149/0.093/0.032  +0.186/0.099/0.038  +0.186/0.099/0.038
Hold, shift                 +0.149/0.093/0.032  +0.148/0.099/0.038  +0.148/0.099/0.038
Clock skew                  1.208               1.256               1.256
Clock slew at typical (ps)  101.7               109.1               109.1
Port skew                   0.823               0.856               0.856
Mean clock arrival, slow    2.557               2.579               2.579
==========================  ==================  ==================  ==================

The worst path of each class at 6.25 ns and at 7.30 ns, from ``make
path-classes`` on the flow's extraction of run 61's layout (equal to
run 62's), is given in the following table with release 4.0's layout
timed the same way, in ns.

======================  ========  ========  ========  ========
Class                   4.0       4.1       4.0       4.1
                        6.25 ns   6.25 ns   7.30 ns   7.30 ns
======================  ========  ========  ========  ========
Sample broadcast        +0.985    +1.640    +2.035    +2.690
Carrier NCO loop        -0.325    +0.303    +0.725    +1.353
Code NCO loop           +0.749    +0.507    +1.799    +1.557
Accumulator loops       -0.159    +0.296    +0.891    +1.346
Other lane paths        -0.214    +0.313    +0.836    +1.363
Clock gate enables      +0.251    +0.452    +1.131    +1.028
Statistics multiplies   -0.266    +0.244    +0.784    +1.294
Noise floor update      +0.381    +0.892    +1.431    +1.942
Other statistics        +0.021    +0.404    +1.071    +1.454
SRAM clock-to-output    +0.786    +0.976    +1.836    +2.026
SRAM setup              +0.586    +0.718    +1.636    +1.768
Scheduler               -0.021    +0.442    +1.029    +1.492
Verdict queue           +1.151    +1.188    +2.201    +2.238
Register ring           +1.222    +1.347    +2.272    +2.397
Other registers         +1.288    +1.296    +2.338    +2.346
Input ports             +0.646    +0.535    +1.214    +1.060
Output ports            +1.214    +1.047    +1.739    +1.572
Crossings               +4.209    +4.221    +5.259    +5.271
======================  ========  ========  ========  ========

In the flow's extraction the worst path of release 4.1 runs from
``u_statistics.prefetch_data_valid`` into the low half of the LLR
product (+0.244 ns). At sign-off the worst is the noise floor's read
register ``nf_ram.read_data[29]`` into the high half of the same
product (``u_llr_update.partial_high[27]``, +0.193 ns), and the next
class is ``cand_valid`` into the intake buffer's clock gate (+0.206
ns). The carrier
NCO's add now takes 5.287 ns in 34 cells, against 5.862 ns in 38, and
its step register's clock still arrives 0.23 ns after the phase
register's. The worst input is the compute reset into its synchronizer.

4. Cells, area and utilization
==============================

The cells after synthesis (``make unit-kinds``) are given in the
following table by kind, against release 4.0's block (specification,
section 19.2).

=======================  ======  ==========  ==========  =========  ======  ======  =========
Kind                     Lane    Lanes (6)   Statistics  Scheduler  Other   Block   Block 4.0
=======================  ======  ==========  ==========  =========  ======  ======  =========
Flops                    501     3,006       1,672       2,250      1,887   8,815   8,815
Enable and reset logic   149     894         207         347        99      1,547   1,498
Multiplexers             576     3,456       2,233       2,253      606     8,548   9,024
Adders and comparators   1,153   6,918       4,227       1,794      75      13,014  13,244
Slot search              0       0           0           992        0       992     1,009
Tables                   43      258         45          251        79      633     648
Clock gates              15      90          49          71         60      270     276
Control and other logic  338     2,028       691         869        223     3,811   3,141
Buffers and inverters    203     1,218       432         290        347     2,287   2,287
SRAM macros              0       0           0           0          5       5       5
Total                    2,978   17,868      9,556       9,117      3,381   39,922  39,947
=======================  ======  ==========  ==========  =========  ======  ======  =========

A lane holds 2,978 cells (2,992), the statistics unit 9,556 (9,417)
and the scheduler 9,117 (9,178), and the block's cell area is 1,117,188
um2 (1,117,768). High effort at 6.25 ns rebuilt the adds and
multiplexers into fewer cells with more control logic. The layout
holds 50,431 cells with fill and taps left out (release 4.0: 51,466),
954,447 um2 of cell area (967,732), at 51.77% of the core after
placement and 53.13% after routing (51.89%, 53.66%). The die and core
are release 4.0's, 1,972.80 x 1,315.44 um and 1,939.20 x 1,292.76 um,
and the five macros sit where they did.

5. Hold cells and clock tree
============================

``make hold-cells`` (shift, fast corner) sorts the hold cells of run
61's layout as the following table gives, in release 4.0's classes.

==============================================  ==========  ==========
Class                                           Release     Release
                                                4.0         4.1
==============================================  ==========  ==========
Scan neighbours under one first-level gate      4           2
Scan neighbours under other gates or levels     0           0
Scan neighbours across the ring domain          6           4
Data, L2 to L2 under one first-level gate       0           1
Data, other gates or levels                     2           2
Data, ring domain                               122         134
Data, crossings (timed in shift only)           7           34
Ports and outputs                               159         133
All hold cells and output delay cells           300         310
Clock tree delay cells                          316         343
==============================================  ==========  ==========

Hold and delay cells together, counted as for release 4.0, are 812
(310 hold cells, 159 of which are delay cells, and 343 delay cells in
the clock tree: 216 gate pads, 124 leaf pads, 2 on the always-running
tree and 1 on the ring clock mux), against 787 and the target of
1,210. The crossings grew by 27 cells from the repair of shift hold on
the global routes, and the ports fell by 26 with the smaller port
margin.

The clock report of run 61 at the slow corner gives the registers of
``clk`` from 1.116 to 2.918 ns (mean 2.556 ns), the SRAM clock pins at
1.116 to 1.156 ns, 1.40 to 1.44 ns before the mean, and the ring
registers of ``ring_clk`` from 0.967 to 2.046 ns. The trunk holds its
root and the five leaf drivers (run 55: nine cells).

6. Power
========

Power from the project's check on the routed netlist (typical corner,
cells and SRAMs, the testbench's activity at each clock) is given in
the following table, in mW. The targets apply at 160 MHz.

=================  ============  ============  ============  ============
Workload           Release 4.0   Target        4.1, 160 MHz  4.1, 137 MHz
                   137 MHz       160 MHz
=================  ============  ============  ============  ============
Idle               1.148         1.341         1.300         1.126
Two lanes busy     7.711         9.006         8.796         7.543
Full load          20.197        23.588        23.108        19.797
Idle share         5.7%          15%           5.6%          5.7%
Two-lane share     38.2%         40%           38.1%         38.1%
=================  ============  ============  ============  ============

By clock level the figures are given in the following table (idle,
two lanes and full load, mW; the clock network and the registers at
each level).

=======  =====================  =====================  =====================
Level    Release 4.0, 137 MHz   4.1, 160 MHz           4.1, 137 MHz
=======  =====================  =====================  =====================
0        0.546/0.561/0.588      0.668/0.686/0.715      0.579/0.594/0.619
1        0.353/1.306/2.613      0.404/1.514/3.084      0.350/1.300/2.644
2        0.023/3.781/11.254     0.026/4.379/12.936     0.023/3.750/11.076
=======  =====================  =====================  =====================

At 160 MHz the energy per cycle is 3.1% below release 4.0's in idle,
2.3% in two lanes and 2.0% at full load. The idle figure hung on the
trunk and the switching hold cells (section 1); with the trunk's
levels removed and the smaller port margin, idle keeps 0.041 mW to its
target. At 137 MHz level 0 takes 0.033 mW more than release 4.0's, since
the trunk and the always-running tree are larger, and the logic less.

7. Sign-off
===========

Run 62 is ``make signoff SIGNOFF_FLAGS=--record THREADS=12`` from a
clean checkout of ``a6da4ec`` (120 minutes). It built run 61's layout
again, in every cell and wire, signed it off with both grades'
configurations, rehearsed the metal-only ECO on it and ran the
project's checks (``excerpts/signoff_run62.txt``).

* 160 MHz: SIGNOFF FAIL, 25 checks passed, the kit's extra DRC rules
  among them (DRC 37 minutes). The bench run ``ring`` and its two
  gate-level runs fail on ``idle_commands`` and are open on their rows.
  Coverage and mutants ended in an error, since both need every clean
  run to pass; ``tb/pending`` at ``a6da4ec`` did not list them yet. With
  the rows of commit ``0932f61`` both are open (CI of ``720fd5a``).
* 137 MHz: SIGNOFF OPEN, 28 checks passed, and the mutant check is open
  on its row: 24 of 30 under a bar of 26, control 16 of 20. The
  survivors (9, 15, 22, 23, 25 and 30, and control 90, 95, 100 and 105)
  are those that the release 4.0 mutant record traced on the same RTL.
  Coverage is 99.9% of lines and 98.9% of branches.
* Rehearsal: all six checks passed (``metal_eco_rehearsal.rst``,
  section 6).
* Project checks: every one passed (floorplan 50 of 50, scan shift 8
  of 8, four-state 11 of 11, no TopMetal2, spares 620 of 620 and every
  planted fault found, clock report, gated flops 98.2%, hand-off views
  21 and 3, the abstract against release 4.0's 5 of 5, power 12 of 12
  at 160 MHz and 9 of 9 at 137 MHz).

Run 63 is ``signoff run --release`` with the 160 MHz configuration on
run 62's layout, in the same checkout with the rows of ``tb/pending``
of commit ``ac52ae9`` (whose three ring rows still gave W1 at 6.25 ns
as about 25 to 35 cycles, since corrected to 26 to 35; 15 minutes):
SIGNOFF FAIL, 26 checks passed with the record check against run 62
(17 of 17), and bench, gate-level runs, coverage and mutants failed,
since a release allows no open item. It left out the kit's extra DRC
rules, which a release of over 10,000 cells does not run, and did not
check density.

Run 64 is ``signoff run --release`` with the 137 MHz configuration in
the same checkout (15 minutes): SIGNOFF FAIL on the mutant check alone,
29 checks passed with the record check against run 62 (17 of 17). Its
draw caught 25 of 30, with 28 and 22 proved equivalent, where run 62's
caught 24 with 28 alone proved; each proof runs under a CPU limit of
20 s (``excerpts/signoff_release_4_1.txt``).

8. Not run and open
===================

* At 160 MHz the ``ring`` run, its gate-level runs, coverage and
  mutants stay open on their rows in ``tb/pending`` (review R10-1).
  Every run passes at 137 MHz on the same RTL and netlists. ``make
  bench BENCH_PERIOD=6.24`` passed 11 of 12 runs with the ring phase
  moving (review R10-2) and failed ``ring`` on the same case.
* The mutant check at 137 MHz is open (24 and 25 of 30 in runs 62 and
  64), with the survivors of release 4.0.
* The bench was not run on the rehearsal's copy at revision 0x02, and
  the rehearsal's ``rtl`` check was not run; its ``equiv`` check proved
  the netlist equal.
* No layout was built at 137 MHz from this tree; the 137 MHz grade is
  the 160 MHz layout signed off at 7.30 ns.
