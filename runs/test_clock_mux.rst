.. ------------------------------------------------------------------
.. test_clock_mux.rst
.. Run 9: scan chain ends and the test clock mux at the root
.. ------------------------------------------------------------------

=================================================
Run 9: Scan Chain Ends and the Test Clock Mux
=================================================

1. Cause
========

The first rebuild of the whole flow from a clean synthesis, with the
layout at a pinned thread count, placed the flops differently from
run 8 and stitched other chain ends. Sign-off then failed three ways.
A chain ended on a ring-domain crossing register, so ``scan_out[1]``
took ring data (crossings). A chain started on a ring register whose
clock arrives through the test clock mux, and hold from ``scan_in`` and
``scan_en`` failed in shift at every corner:

::

    fail hold/shift/slow_1p08V_125C: -0.41833 ns, scan_en to
         u_ring.u_config_transfer.held_data[33]/SCE; 237 of 36297 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.14285 ns; 43 endpoints miss

The path report showed the mux's ``clk`` input on a trunk leaf at
0.99 ns, so the ring registers saw ``clk`` at 2.75 ns in shift against
a mean of 1.59 ns. A chain-end synchronizer also broke the port skew
limit (0.632 ns against 0.5 ns).

2. Fix
======

The stitching now ends and starts every chain on a gated compute-clock
flop, found by tracing each flop's clock pin. The clock script takes
the mux's ``clk`` input off the tree and joins it to the clock port
after the tree, so the ring tree starts at the root in shift. The
flow's thread count is pinned at 6, so that a rebuild repeats.

3. Result
=========

The figures before and after are given in the following table, from
``signoff --only slack,clocks,electrical`` on the layout of each run.

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
Hold, shift, slow (ns)         -0.418          met
Hold, shift, fast (ns)         -0.143          met
Port skew, func, slow (ns)     0.632           within 0.5
Setup, final report slow (ns)  +0.438          +0.524
Hold, final report fast (ns)   +0.047          +0.063
=============================  ==============  ==============

Slack, clocks and electrical passed on the new layout. The whole
sign-off of this layout is recorded in ``runs/README.rst``.
