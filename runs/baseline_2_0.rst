.. ------------------------------------------------------------------
.. baseline_2_0.rst
.. Run 22: release 1.2's RTL laid out anew, the power baseline
.. ------------------------------------------------------------------

==========================================
Run 22: Baseline of Release 2.0
==========================================

1. Run
======

Release 2.0 starts from the main tree with releases 1.1 and 1.2
folded in (commit ``db3e841`` for the RTL, ``7b983cf`` for the build
rules). Run 22 lays out that RTL with the release 1.2 flow unchanged,
from synthesis to GDS (``make gds``, 2 min 23 s on six threads), and
measures it with ``make power-breakdown POWER_STAGE=final`` and
``signoff run --only slack,electrical,clocks``. Release 1.2 itself was
an ECO on release 1.0's placement, so run 22 is the first layout of
its RTL from synthesis. It shows that the flow closes on that RTL and
gives the figures that release 2.0 is measured against.

2. Results
==========

The figures of the layout are given in the following table, with
release 1.2's (run 20) beside them.

=======================================  ====================  ====================
Figure                                   Run 22                Release 1.2 (run 20)
=======================================  ====================  ====================
Cells after synthesis                    56,885                56,880
Standard cells in the layout             75,075                74,794
Cell area (um2), utilization             1,348,449, 55.2%      1,356,774, 55.5%
Setup, func, slow / typ / fast (ns)      +0.386 / +1.775 /     +0.269 / +1.852 /
                                         +2.370                +2.410
Hold, func, slow / typ / fast (ns)       +0.210 / +0.134 /     +0.265 / +0.150 /
                                         +0.070                +0.073
Setup, shift, slow (ns)                  +14.514               +15.754
Hold, shift, slow / typ / fast (ns)      +0.287 / +0.155 /     +0.254 / +0.144 /
                                         +0.068                +0.069
Clock skew, slow (sign-off)              1.059 ns              not recorded
Clock slew, typical                      108.2 ps              105.5 ps
Hold buffers (``hold*``), delay cells    4,314, 1,202          not recorded
=======================================  ====================  ====================

Every check of the three groups passed (slack 39, electrical 19,
clocks 13). The project's clock report gives register clock arrivals
of 1.404 to 2.493 ns at the slow corner (mean 2.293 ns) and 0.586 to
1.060 ns at the fast corner. The SRAM clock pins are 0.72 to 0.81 ns
ahead of the mean, as the flow places them.

3. Power
========

Power by workload is given in the following table (typical corner,
testbench activity on the routed netlist with its parasitics). It
is within 2% of release 1.2's in run 20.

==================  =========  =========  =========  ===================
Workload            Run 22     Run 20     Target     Share of full load
==================  =========  =========  =========  ===================
Idle                4.117 mW   4.095 mW   2.40 mW    12.3%
Two lanes busy      11.711 mW  11.886 mW  10.50 mW   34.9%
Full load           33.568 mW  33.986 mW  33.99 mW   100%
==================  =========  =========  =========  ===================

Power by unit, in mW, is given in the following table. "Top" holds
the cells that no unit names, which are the clock tree, the balancing
pads and the buffers of timing repair.

==================  =======  =========  =======
Unit                Idle     Two lanes  Full
==================  =======  =========  =======
Lanes (8)           0.053    5.279      20.946
Statistics unit     0.463    0.483      0.532
Scheduler           0.567    0.600      0.702
Verdict queue       0.068    0.069      0.072
Ring slave          0.096    0.097      0.096
Sample port         0.101    0.268      0.269
Broadcast           0.045    0.226      0.518
Top                 2.725    4.689      10.434
==================  =======  =========  =======

Power by clock level is given in the following table. Level 0 is the
always-running clock from the port to the first gate, level 1 lies
behind one gate and level 2 behind two. A gate counts at the level of
its clock input, and pads are the balancing buffers and delay cells
that the clock scripts add.

=====  ==========  ======  =======  =========  =======
Level  Kind        Cells   Idle     Two lanes  Full
=====  ==========  ======  =======  =========  =======
0      Buffers     108     1.177    1.177      1.177
0      Pads        183     1.124    1.124      1.124
0      Gates       153     0.300    0.317      0.355
0      Registers   303     0.835    0.837      0.852
1      Buffers     1,268   0.061    0.371      1.138
1      Pads        1,258   0.087    0.365      1.327
1      Gates       96      0.003    0.093      0.378
1      Registers   6,496   0.240    0.715      1.434
2      Buffers     883     0.010    1.019      3.999
2      Pads        83      0.000    0.076      0.275
2      Registers   5,160   0.024    3.216      12.695
=====  ==========  ======  =======  =========  =======

In idle, level 0 takes 3.44 of the 4.12 mW. The 303 registers on it
are the statistics unit's 124 and the scheduler's 93 ungated
registers, 43 of the ring slave's, 17 of the verdict queue's, 12 of
the broadcast's, 5 of the sample port's, the SRAM wrappers' read flags
and the reset synchronizers. The 153 gates on it are the eight lane
gates and every gate of the other units. The 183 pads on the trunk
delay the gates and ungated registers that the trunk reaches early, so
they run in every cycle.

4. What follows
===============

The release 2.0 plan (specification, section 9.4) puts a first-level
gate ahead of the statistics unit, the scheduler, the verdict queue
and each SRAM, moves the balancing below the gates, and keeps only
the stream, the candidate link and the ring crossings on the trunk.
