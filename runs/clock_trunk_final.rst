.. ------------------------------------------------------------------
.. clock_trunk_final.rst
.. Power and timing of the shallow trunk
.. ------------------------------------------------------------------

=======================================
Run 8: shallow trunk, final figures
=======================================

1. Change
=========

In the hold repair under the shift constraints the ring inputs
(``ring_in_*``) get a least input delay of -0.25 ns, so that their paths
are repaired with 0.25 ns more in hand than the rest. In operation these
inputs have a budget of 20 ns against ``ring_clk``, so the delay cells
cost nothing there. The layout was built in ``build/flow`` from the
placed design to GDS.

2. Tree
=======

The clock tree hook reported::

  Clock trunk: 224 gates, 395 ungated register pins
  Gate subtrees: latest register 1.424 to 2.118 ns, target 1.808 ns
  Gate subtrees: 353 buffers in 5 rounds, latest register 1.759 to 2.118 ns
  Port registers: 25 ungated, 25 more than 0.30 ns before the mean of 1.761 ns
  Port registers: 28 buffers in front of ungated port registers

The trunk reaches the gates, the ungated registers and the clock mux in
four levels of 128 cells (x8 at most), and the SRAM leaves and port
buffers bring the cells that switch in every cycle to 157. The clock
report on the final layout gives, at the slow corner::

  clock            pins     min_ns    mean_ns     max_ns    skew_ns
  clk             11249      0.860      1.639      1.942      1.082
  ring_clk          713      0.732      1.340      1.453      0.721

The minimum is the ungated registers and the maximum is the subtree of
``u_scheduler.u_intake.u_buffer_gate``, whose registers run from the
west edge to the east side of the core. The SRAM clock pins arrive 0.26
to 0.73 ns before the mean, with the ungated leaves that they hang on.

3. Power
========

``make power POWER_STAGE=final`` on the routed layout gave::

  workload     total_mw   macro_mw   cells_mw  of_full_pct  limit_pct
  idle            4.495      0.001      4.494         14.5       15.0
  two_lanes      11.334      0.006     11.327         36.4       40.0
  full           31.114      0.021     31.093        100.0      100.0
  PASS idle ratio: 14.5 % of full load, limit 15.0 %
  PASS two_lanes ratio: 36.4 % of full load, limit 40.0 %

In idle the clock group takes 2.78 mW (7.07 mW in run 3) and the
registers 1.45 mW. The gated-flop share is unchanged at 96.5 %.

4. Sign-off
===========

``signoff run signoff/sprt_verifier.toml --only clocks,slack,electrical``
passed all three checks::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  figures: period_ns=7.3 setup_slack_ns=0.39193 hold_slack_ns=0.036918

The clock-pin slew at the typical corner is 109 ps at most (limit
150 ps). The port registers of ``clk`` in operation lie at most 0.349 ns
from the mean at the slow corner (limit 0.5 ns), the worst being
``u_scheduler.u_intake.record_data[41]``, and those of scan shift at most
0.819 ns (limit 1.2 ns). The other sign-off checks, DRC and LVS among
them, were not run on this layout.

5. Result
=========

The figures before and after are given in the table below. Run 3 is
the committed layout, measured with the test cases of this run.

==========================================  ==========  ==========
Figure                                      Run 3       Run 8
==========================================  ==========  ==========
Levels from ``clk`` to the gates            17 to 25    4
Cells that switch in every cycle            713         157
Idle standard-cell power (mW)               8.756       4.494
Two-lane standard-cell power (mW)           15.735      11.327
Full-load standard-cell power (mW)          35.986      31.093
Idle over full load (%)                     24.3        14.5
Two lanes over full load (%)                43.7        36.4
Setup slack, slow, flow (ns)                +0.448      +0.576
Hold slack, fast, flow (ns)                 +0.070      +0.053
Setup slack, sign-off (ns)                  +0.397      +0.392
Hold slack, sign-off (ns)                   +0.059      +0.037
Clock-pin slew, typical, sign-off (ps)      53          109
Clock skew, ``clk``, slow (ns)              0.260       1.082
Standard cells                              68,388      69,224
Utilization (%)                             53.7        53.95
==========================================  ==========  ==========

The skew of ``clk`` is the price of the shallow trunk: the ungated
registers see the clock about 0.8 ns before the gated ones, and 2,952
delay cells in the data paths (2,311 for the functional hold and 641 for
scan shift) make up for it. Idle meets its target by 0.5 % of full
load, which is little: a change that adds always-running clock load or
takes power off full load can break it.
