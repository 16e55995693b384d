.. ------------------------------------------------------------------
.. clock_always_running.rst
.. Run 24: always-running registers on their own tree
.. ------------------------------------------------------------------

====================================================
Run 24: Always-Running Registers on Their Own Tree
====================================================

1. Cause
========

The release 1.2 RTL was laid out again with the flow of commit
``c3e89c5`` (the baseline run) and measured with ``make
power-breakdown POWER_STAGE=final``. It took 4.117 mW in idle, of which
the always-running clock level took 3.44 mW:

::

    workload   level kind         cells        mw
    idle           0 buffers        108    1.1766
    idle           0 gates          153    0.3002
    idle           0 pads           183    1.1235
    idle           0 registers      303    0.8348
    idle           1 pads          1258    0.0874
    idle           2 pads            83    0.0002

Every balancing pad of a gate subtree already sat on the gate's output
(levels 1 and 2). The 183 pads at level 0 were those of the ungated
registers: 48 x4 leaf buffers and 96 delay cells that brought each
early leaf to within 0.9 ns of the mean arrival for scan shift, 10
buffers and 23 delay cells for the port registers, and 6 buffers on the
test clock mux. The tree builder had put the ungated registers in the
same leaves as the gates, at about 0.95 ns, while the gated registers
took the clock at 2.27 ns, so each early leaf needed a chain of its own
that switched in every cycle.

2. Fix
======

The registers on the clock port's net are put behind one buffer
(``always_running_root``) at their centre before the tree is built, and
the tree builder gives them a tree of their own below it. After the
tree, delay cells are put on that buffer's input until the group's mean
arrival is within half a cell of the mean arrival of the gated
registers. Leaves that are still more than 0.3 ns early would then get
a buffer of their own, and the port registers are held to within 0.3 ns
of the mean of all registers as before. The clock hook reported::

    Always-running registers: 275, mean 2.211 ns, gated mean 2.645 ns
    Always-running registers: 2 delay cells at the root, mean 2.655 ns, gated mean 2.645 ns
    always_running registers: 275, 0 more than 0.30 ns before the mean of 2.645 ns
    port registers: 25, 0 more than 0.30 ns before the mean of 2.576 ns

The gate hooks were made general at the same time. Gates are placed
deepest first, and a gate that drives an SRAM clock pin is placed
beside the pin, with the macro hung back on the gate's own net after
the tree. This was tried on a scratch copy of the noise-floor wrapper
with a gate of its own, which is not part of the design: the gate was
placed 44.9 um from the macro pin and the layout met setup by 0.627 ns.

3. Result
=========

Run 24 was built from synthesis with ``make gds`` (the release 1.2 RTL
of commit ``c3e89c5`` with the clock scripts of commit ``e66c16d``),
measured with ``make power-breakdown POWER_STAGE=final`` and ``make
clock-report``, and checked with ``signoff run --only
slack,clocks,electrical``, which passed all three checks. The baseline
was checked the same way and passed too. The figures are given in the
following table. Sign-off slacks are the worst of every mode and
corner.

=========================================  ==============  ==============
Figure                                     Baseline        Run 24
=========================================  ==============  ==============
Idle (mW)                                  4.117           3.662
Two lanes busy (mW)                        11.711          11.253
Full load (mW)                             33.568          33.152
Level 0 in idle, tree buffers (mW)         1.177           1.826
Level 0 in idle, pads (mW)                 1.124           0.036
Level 0 cells, buffers and pads            291             122
Clock skew of ``clk``, slow (ns)           1.090           0.301
SRAM clock pins from the mean, slow (ns)   -0.72 to -0.81  -0.04 to +0.07
Port skew, func, slow (ns)                 0.337           0.109
Port skew, shift, slow (ns)                0.890           0.770
Setup, sign-off, func slow (ns)            +0.386          +0.406
Hold, sign-off (ns)                        +0.068          +0.076
Setup slow, hold fast, flow (ns)           +0.553, +0.072  +0.553, +0.113
Hold buffers                               4,314           4,220
Standard cells                             75,075          73,249
Utilization (%)                            55.19           54.84
=========================================  ==============  ==============

The pads at level 0 fell by 1.09 mW, but the second tree added 0.65 mW
of buffers, because it spans the same 900 by 1,000 um as the trunk and
was built with x8 cells (20 of its 63 buffers). Idle dropped by
0.455 mW to 3.662 mW, which is still 1.26 mW over the release 2.0
target of 2.40 mW. On the extracted layout at the slow corner the
always-running registers take the clock at 2.35 to 2.49 ns (1.40 to
2.22 ns in the baseline) and the gated ones at a mean of 2.33 ns (2.27
ns). The trunk reaches the gates at 1.09 ns (0.96 ns), because its
leaves now hold fewer sinks and span more wire. Global
routing left 19 tracks of overflow on 18 gcell edges (9 on 9 in the
baseline), which detailed routing closed without a marker. DRC, LVS,
antenna and the other sign-off checks were not run on either layout.
