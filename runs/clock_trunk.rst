.. ------------------------------------------------------------------
.. clock_trunk.rst
.. Shallow always-running clock trunk
.. ------------------------------------------------------------------

=====================================
Run 4: shallow always-running trunk
=====================================

1. Cause
========

Run 3 met timing but not the power targets. The routed layout of run 3
gave the standard-cell power below with ``make power POWER_STAGE=final``
(test cases of this run, which differ from those of run 3 only in the
ring files)::

  workload     total_mw   macro_mw   cells_mw  of_full_pct  limit_pct
  idle            8.757      0.001      8.756         24.3       15.0
  two_lanes      15.741      0.006     15.735         43.7       40.0
  full           36.007      0.021     35.986        100.0      100.0

In idle 7.1 of the 8.7 mW went to the clock. Between ``clk`` and the
CLK pins of the 239 clock gates the tree had 17 to 25 levels of buffers
and inverters with a mean fanout near 1.2, about 700 cells that switch
in every cycle whatever the gates do. Three settings made it so:

- The tree was balanced over every register, those behind the gates
  included. The 395 ungated registers and the five SRAM clock pins
  therefore waited for the gate and its subtree (0.3 to 0.9 ns), and
  gates with small subtrees waited for those with large ones. Both
  waits were built as chains of small buffers above the gates.
- The limit of 100 um between tree buffers (raised to 151 um by the
  router) put a repeater every 150 um from the south pin to the far
  corners, as a binary tree of inverters 16 levels deep at the root.
- The router's slew aim of 84 ps sized most of the trunk to x8 and x16
  cells.

2. Fix
======

The trunk is now built without the time behind the gates
(``-no_insertion_delay``), with no distance limit, from cells up to x8
and with a slew aim of 180 ps at the slow corner (``tools/clock.mk``).
It reaches every gate, every ungated register and the clock mux in four
levels. The subtrees below the gates are evened out after the tree by
the clock tree hook: each gate whose latest register is earlier than
that of 90 % of the gates gets ``sg13g2_buf_2`` cells right behind it,
which switch only while the gate is enabled. Ungated registers on port
paths get buffers in front of their clock pin until they are within
0.3 ns of the mean arrival, so that the port budgets hold. The skew
left between the ungated and the gated registers (about 0.7 ns at the
slow corner) is covered by hold repair in the data paths.

The hook reported::

  Clock trunk: 224 gates, 395 ungated register pins
  Gate subtrees: latest register 1.341 to 2.066 ns, target 1.717 ns
  Gate subtrees: 261 buffers in 5 rounds, latest register 1.667 to 2.066 ns
  Port registers: 25 ungated, 25 more than 0.30 ns before the mean of 1.681 ns
  Port registers: 28 buffers in front of ungated port registers

3. Result
=========

The run was made in a scratch copy of the placed design and taken to
the final report, without GDS. The figures before and after are given
in the table below.

==========================================  ==========  ==========
Figure                                      Run 3       Run 4
==========================================  ==========  ==========
Levels from ``clk`` to the gates            17 to 25    4
Always-running buffers and inverters        713         about 160
Idle standard-cell power (mW)               8.756       4.650
Two-lane standard-cell power (mW)           15.735      11.411
Full-load standard-cell power (mW)          35.986      31.171
Idle over full load (%)                     24.3        14.9
Two lanes over full load (%)                43.7        36.6
Setup slack, slow (ns)                      +0.448      +0.592
Hold slack, fast (ns)                       +0.070      -0.002
Standard cells                              68,388      67,008
==========================================  ==========  ==========

Both power targets were met, idle by 0.1 % only. Hold failed by 2 ps
at one input register, ``u_scheduler.u_intake.record_data[37]`` from
``cand_data[37]``. Its gate has registers from the west edge to the
east side of the core, so its subtree is the latest (2.07 ns against a
target of 1.72 ns) and its input path has the least hold margin. The
repair after global routing left it at +0.100 ns on estimated wires,
and extraction took 0.1 ns off. Run 5 raises the hold margin. No
sign-off check was run on this layout.
