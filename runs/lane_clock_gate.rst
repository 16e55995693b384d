.. ------------------------------------------------------------------
.. lane_clock_gate.rst
.. Run 11: lane clock gates and the 1.5:1 die
.. ------------------------------------------------------------------

=============================================
Run 11: Lane Clock Gates and the 1.5:1 Die
=============================================

1. Cause
========

Runs 8, 9 and 10 gave an idle power of 14.5%, 15.2% and 15.2% of full
load with no change to the design, so the target of 15% was held only
by placement noise. The power of run 10 was split by unit and by group
with ``make power-breakdown POWER_STAGE=final`` (routed layout,
extracted parasitics, typical corner, activity of the testbench runs
``idle``, ``two_lanes`` and ``workload``). The standard-cell power in mW
is given in the following table. The clock tree's buffers carry no
unit's name and count under the top level. The lane row gives one
lane, idle in the first two columns (the two busy lanes of the second
run took 2.60 mW each).

==================  ========  ==========  =========
Unit                Idle      Two lanes   Full load
==================  ========  ==========  =========
Lane, each          0.073     0.075       2.60
Statistics unit     0.466     0.486       0.531
Dwell scheduler     0.561     0.596       0.709
Verdict queue       0.068     0.069       0.072
Ring slave          0.097     0.097       0.099
Sample port         0.101     0.265       0.265
Broadcast           0.045     0.226       0.514
Top level           2.863     4.267       8.445
Total               4.784     11.649      31.487
==================  ========  ==========  =========

By group, idle power was 3.086 mW in the clock network, 1.444 mW in
register clock pins, 0.238 mW in other logic and 0.016 mW of leakage.
The clock network at the top level alone took 2.617 mW, which is the
always-running trunk. Its report lines were:

::

    Clock trunk: 224 gates, 395 ungated register pins
    idle       lane_0      0.0251    0.0471    0.0000    0.0008    0.0730
    idle       top         2.6166    0.0218    0.2212    0.0036    2.8631

Each lane put 12 gates and 15 ungated registers on the trunk (lane and
stage flags and the shadow context's state), 216 of the trunk's 619
sinks, spread over the whole lane band. In idle every one of them is
clocked although no lane can change.

The die was 2,185.92 x 1,466.64 um, 1.490 times as wide as tall. Only
the core was 1.5.

2. Fix
======

Each lane now has one lane gate at its clock entry, ahead of the
lane's own gates and its control registers. Its enable covers every
cycle in which a register of the lane can change (context load, slew
or hold, running, a group in the pipeline, the bus marker and close,
and the result chain's shift). The RTL reports any inner gate enabled
while the lane gate is off, and that report was seen once on a copy
of the RTL whose lane gate missed the context loads
(``make check-lane-gate-bad``). All 12 bench runs pass without it.

The clock-tree hooks were extended for nested gates. A lane gate is
moved to the centre of its inner gates after they have been moved, and
the balancing pads the early register leaves below a lane gate rather
than the gate's own output. The inner gates' subtrees end later than
the other units', so the balancing target rose from 1.976 ns to
2.571 ns and 1,309 pad buffers were placed behind gates (310 in run
10). They switch only while their gate is enabled.

The die was widened by whole sites beside the frozen core, to
2,200.32 x 1,466.64 um (0.36 um over 1.5 times the height, 3,227,077
um2). The floorplan check now holds the die's aspect to within one site.

3. Result
=========

Run 11 was built from synthesis with ``make layout-finish gds``,
measured with ``make power-breakdown POWER_STAGE=final`` and checked
with ``signoff run`` on every check but the bench, coverage and mutants.
That run failed the clocks check on port skew and clock slew, which
run 12 (``clock_leaf_pads.rst``) mends, and passed DRC, LVS, IR drop,
antenna, routing, slack and electrical. The figures
before and after are given in the following table.

==================================  ==============  ==============
Figure                              Run 10          Run 11
==================================  ==============  ==============
Trunk sinks (gates, registers)      224, 395        136, 275
Gate pad buffers                    310             1,309
Idle power (mW)                     4.784           3.457
Two lanes (mW)                      11.649          11.104
Full load (mW)                      31.487          32.966
Idle, % of full load                15.2            10.5
Two lanes, % of full load           37.0            33.7
Idle clock network, top (mW)        2.617           1.833
Idle power of one lane (mW)         0.073           0.0065
Setup, sign-off (ns)                +0.397          +0.516
Hold, sign-off (ns)                 +0.046          +0.015
Router markers                      0               0
Cells after routing                 70,426          74,948
Utilization after routing (%)       53.9            55.7
Die (um)                            2,185.92 x      2,200.32 x
                                    1,466.64        1,466.64
==================================  ==============  ==============

In idle the largest items left are the trunk (1.833 mW), the dwell
scheduler (0.562 mW) and the statistics unit (0.466 mW). The two units
run the epoch schedule, admission and selection state at every marker
with or without candidates, and keep 93 and 124 ungated registers on
the trunk (counted on run 10). A unit gate for each was judged not needed at 10.5%, and was
not tried. Full load rose by 1.5 mW, mostly in the pad buffers behind
the lane gates. Global routing ended with 29 tracks of overflow on 29
gcell edges (run 10 had two edges one track over), which detailed
routing closed without a marker.
