.. ------------------------------------------------------------------
.. signoff_2_0.rst
.. Runs 28 to 30: sign-off of release 2.0
.. ------------------------------------------------------------------

======================================
Runs 28 to 30: Sign-Off of Release 2.0
======================================

1. Run 28: the pins moved
=========================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``f22a897`` (60 minutes). It rebuilt run 27's
layout and figures. The sign-off gave SIGNOFF OPEN: 28 checks passed,
and the mutant check failed on the item listed in ``tb/pending``. Every
project check passed but the abstract comparison::

    FAIL pin shapes: 104 pins differ in direction, use, layer or shape (first cand_data[0])
    compare_abstracts: 4 passed, 1 failed

Release 1.2's layout kept release 1.0's pins, which the pin placer had
chosen within each edge's region from that placement. Laid out again
from synthesis, the block got a new placement and the placer moved 104
pins (``cand_data[0]`` by 7.56 um along the west edge). The chip holds
release 1.2's pins, so the placement hook now takes every signal pin's
layer and rectangle from the committed abstract of release 1.2 and the
placer leaves them (commit ``1e65344``). The supply pins stay the
grid's straps. The layout rebuilt from placement on met the power
targets with 1.335, 8.984 and 30.539 mW.

2. Run 29: make signoff
=======================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``1e65344`` (54 minutes). The sign-off gave SIGNOFF
OPEN with 28 checks passed, the kit's extra DRC rules among them, the
mutant check open (``tb/pending``), and frozen, rebuilt, levels,
faults and record not applicable. The figures were recorded in
``signoff.csv``. Every project check passed: floorplan 45 of 45, scan
shift through 8 chains, four-state reset 11 of 11, no TopMetal2, the
clock report, gated flops 99.4%, the hand-off views 21 + 3 + 2, the
abstract against release 1.2's 5 of 5 (antenna figures differ on 269
pins), and the power workloads 12 of 12 with the three targets
(``excerpts/signoff_run29.txt``). The figures are given in the
following table, with release 1.2's from run 20.

=======================================  ======================  ======================
Figure                                   Release 2.0 (run 29)    Release 1.2 (run 20)
=======================================  ======================  ======================
Setup, func, slow / typ / fast (ns)      +0.743 / +1.940 /       +0.269 / +1.852 /
                                         +2.474                  +2.410
Hold, func, slow / typ / fast (ns)       +0.148 / +0.084 /       +0.265 / +0.150 /
                                         +0.052                  +0.073
Setup, shift, slow / typ / fast (ns)     +14.307 / +18.271 /     +15.754 / +18.657 /
                                         +19.022                 +19.073
Hold, shift, slow / typ / fast (ns)      +0.146 / +0.083 /       +0.254 / +0.144 /
                                         +0.054                  +0.069
Clock arrival, slow / fast (ns)          2.725 / 1.037           2.31 / 0.93 (run 22)
Clock skew, slow (sign-off)              1.320 ns                1.059 ns (run 22)
Clock slew, typical                      111.2 ps                105.5 ps
Static IR drop                           0.025% (0.304 mV)       0.030% (0.357 mV)
Cells after synthesis                    57,063                  56,880
Standard cells, area, utilization        73,134, 1,338,724 um2,  74,794, 1,356,774 um2,
                                         54.9%                   55.5%
Hold buffers, delay cells                3,780, 2,023            4,314, 1,202 (run 22)
Global route overflow (tracks)           5                       20 (run 22)
Flops behind clock gates                 11,889 (99.4%)          11,656 (97.5%)
Coverage, lines / branches               99.9% / 99.1%           99.9% / 99.0%
Mutants, all / control                   23 of 30 / 16 of 20     26 of 30 / 17 of 20
Bench simulation                         41.0 s                  29.5 s
=======================================  ======================  ======================

Power is given in the following table (typical corner, cells and
SRAMs, from the testbench's activity on the routed netlist).

==================  ==========  ==========  ==========  =================
Workload            Run 29      Run 20      Target      Share of full load
==================  ==========  ==========  ==========  =================
Idle                1.335 mW    4.095 mW    2.40 mW     4.4%
Two lanes busy      8.984 mW    11.886 mW   10.50 mW    29.4%
Full load           30.539 mW   33.986 mW   33.99 mW    100%
==================  ==========  ==========  ==========  =================

By unit, idle is 0.834 mW at the top level (clock trees and repair
buffers), 0.189 mW in the scheduler, 0.100 mW in the sample port,
0.098 mW in the ring slave, 0.052 mW in the eight lanes, 0.045 mW in
the broadcast and 0.014 mW in the statistics unit. By clock level, in
mW, the figures are given in the following table.

=====  ==========  ======  =======  =========  =======
Level  Kind        Cells   Idle     Two lanes  Full
=====  ==========  ======  =======  =========  =======
0      Buffers     51      0.442    0.442      0.442
0      Pads        9       0.037    0.037      0.037
0      Gates       45      0.074    0.088      0.127
0      Registers   70      0.142    0.142      0.146
1      Buffers     576     0.064    0.372      1.061
1      Pads        306     0.057    0.373      1.000
1      Gates       212     0.006    0.103      0.385
1      Registers   1,658   0.243    0.711      1.346
2      Buffers     2,132   0.012    0.905      3.497
2      Pads        423     0.001    0.180      0.725
2      Registers   10,231  0.032    3.240      12.885
=====  ==========  ======  =======  =========  =======

The project's clock report gives a spread of 1.235 to 3.106 ns at the
slow corner, of which the low end is the five SRAM clock pins (1.24 to
1.31 ns, 1.39 to 1.47 ns before the mean of 2.700 ns). They hang on
their own gates beside the macros, which gives the SRAM read path
that time.

3. Run 30: release sign-off
===========================

Run 30 is ``signoff run --release`` on run 29's layout, in the same
checkout (23 minutes). It gave SIGNOFF FAIL: 29 checks passed, the
record check against run 29's figures among them, and the mutant
check failed, since a release allows no open item and the row in
``tb/pending`` does not count there. It left out the kit's extra DRC
rules, which a release of over 10,000 cells does not run (they passed
in run 29), and did not check density (``excerpts/signoff_release_2_0.txt``).
