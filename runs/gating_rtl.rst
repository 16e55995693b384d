.. ------------------------------------------------------------------
.. gating_rtl.rst
.. Run 23: first-level clock gates in the RTL
.. ------------------------------------------------------------------

=============================================
Run 23: First-Level Clock Gates in the RTL
=============================================

1. Cause and change
===================

In the baseline (run 22) the always-running clock level took 3.44 of
the 4.12 mW of idle power: 303 ungated registers, 153 gates and the
trunk and pads that reach them. The statistics unit's 124 and the
scheduler's 93 ungated registers change only around markers and
services, and the gates of the statistics unit, the scheduler, the
verdict queue and the SRAM wrappers sat directly on the trunk.

The RTL change (commit ``6fbfd9a``) adds a first-level gate at the
clock entry of the statistics unit, of the scheduler (all but the
epoch timer and the candidate intake), of the verdict queue and of
each SRAM wrapper (specification, section 9.4). Each enable is formed
from the unit's registers and the events that enter it. The registers
behind the new gates take their next state from combinational logic,
so that a simulation check reports any register that would change,
and any inner gate that is enabled, while the unit's gate is off. No
register was added. Run 23 is ``make gds`` on that RTL with the
release 1.2 flow, then the power workloads, the clock report, the
gated-flop check and ``signoff run --only slack,electrical,clocks``.

2. Results
==========

The figures are given in the following table, with the baseline's.

=======================================  ====================  ====================
Figure                                   Run 22 (baseline)     Run 23
=======================================  ====================  ====================
Cells after synthesis                    56,885                57,068
Standard cells in the layout             75,075                73,731
Cell area (um2), utilization             1,348,449, 55.2%      1,340,314, 54.9%
Setup, func, slow / typ / fast (ns)      +0.386 / +1.775 /     +0.628 / +1.826 /
                                         +2.370                +2.406
Hold, func, slow / typ / fast (ns)       +0.210 / +0.134 /     +0.301 / +0.108 /
                                         +0.070                +0.016
Setup, shift, slow (ns)                  +14.514               +15.388
Hold, shift, slow / typ / fast (ns)      +0.287 / +0.155 /     +0.319 / +0.174 /
                                         +0.068                +0.090
Clock skew, slow (sign-off)              1.059 ns              1.118 ns
Clock slew, typical                      108.2 ps              113.0 ps
Hold buffers, delay cells                4,314, 1,202          3,764, 1,256
Global route overflow (tracks)           20                    6
Flops behind clock gates                 11,656 (97.5%)        11,889 (99.4%)
=======================================  ====================  ====================

The three groups of the sign-off passed (slack 39, electrical 19,
clocks 13), and detailed routing closed without a marker. The
first-level enables had 1.57 ns (SRAM gates) to 2.89 ns (queue gate)
of setup slack at the slow corner, against a budget of 4.94 ns for
their logic. The worst hold, +0.016 ns, is a functional path at the fast
corner.

3. Power
========

Power by workload is given in the following table.

==================  ==========  ==========  ==========
Workload            Run 22      Run 23      Target
==================  ==========  ==========  ==========
Idle                4.117 mW    1.802 mW    2.40 mW
Two lanes busy      11.711 mW   9.558 mW    10.50 mW
Full load           33.568 mW   31.648 mW   33.99 mW
==================  ==========  ==========  ==========

Idle fell by 2.32 mW, of which 2.30 mW at level 0, as the following
table shows (mW, idle).

==========  ==============  ==============
Level 0     Run 22          Run 23
==========  ==============  ==============
Buffers     108, 1.177      51, 0.646
Pads        183, 1.124      43, 0.251
Gates       153, 0.300      45, 0.074
Registers   303, 0.835      70, 0.142
==========  ==============  ==============

The statistics unit fell from 0.463 to 0.014 mW in idle, the scheduler
from 0.567 to 0.189 mW and the verdict queue from 0.068 to 0.003 mW.
Full load fell by 1.92 mW because the statistics unit and the
scheduler are also quiet between their bursts under load (0.532 to
0.099 mW and 0.702 to 0.404 mW). The ratios are 5.7% and 30.2% of full
load.

4. What remains
===============

The level-0 buffers and pads still take 0.90 mW in every workload,
and the balancing pads below the gates (level 1) take 1.48 mW at full
load. The clock scripts still pad each gate's subtree at the gate's
input, and they were not changed in this run.
