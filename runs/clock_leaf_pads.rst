.. ------------------------------------------------------------------
.. clock_leaf_pads.rst
.. Run 12: clock skew at the ports after the lane gates
.. ------------------------------------------------------------------

=====================================================
Run 12: Clock Skew at the Ports after the Lane Gates
=====================================================

1. Cause
========

The sign-off of run 11 (``signoff run`` on every check but the bench,
coverage and mutants, commit ``3af29b3`` with the working tree of the
clock hooks) failed the clocks check on four items:

::

    fail port_skew/func/slow_1p08V_125C/clk: 0.62731 ns (at most 0.5),
         u_sample_port.group_marker$_DFF_PN0_/CLK at 1.705, mean 2.332
    fail slew/func/typ_1p20V_25C: 151.57 ps (at most 150),
         g_lane[4].u_lane.start_input$_DFF_PN0_/CLK; 7 of 11957 pins over
    fail port_skew/shift/slow_1p08V_125C/clk: 1.4846 ns (at most 1.2),
         u_ring.u_config_transfer.u_wants_config_sync.data_out$_DFF_PN0_/CLK
         at 0.7976, mean 2.282; 278 of 11957 port registers over

The lane registers now sit two gates below the trunk. On the routed
layout the lane gates take the clock at 0.97 ns, the gates inside the
lanes at 1.69 ns and the lane registers at 2.22 to 2.55 ns. The other
units' gate subtrees were padded up to the same arrival, so the mean
arrival of all registers rose from about 1.93 ns to 2.31 ns, while the
registers on the trunk itself still took the clock at 0.67 to 0.99 ns.
In operation only 25 of them are port registers, and their padding
stopped after its eight rounds. In shift every register is a port
register, so all ungated registers and the ring registers behind the
test clock mux were too early. The slew came from the buf_2 pads that
drove whole leaves below the lane gates.

2. Fix
======

The clock hooks now pad in three more places, by query:

- each leaf of ungated registers on the trunk gets a buffer of its own,
  and delay cells ahead of it, until its earliest register is within
  0.9 ns of the mean arrival (144 cells);
- the 25 ungated port registers are then brought to within 0.3 ns in
  the same way (28 cells);
- the test clock mux's ``clk`` input, which only shift uses, gets
  buffers until the ring registers are within 0.9 ns (7 buffers, from
  0.943 to 1.636 ns against a mean of 2.522 ns).

Leaf pads below a lane gate are x4 buffers, and every padding loop may
take 16 rounds.

3. Result
=========

Run 12 was rebuilt from the placed design of run 11 with ``make
layout-finish gds``. The figures before and after are given in the
following table, from the sign-off's clocks, slack and electrical
checks and ``make power-breakdown POWER_STAGE=final``.

==================================  ==============  ==============
Figure                              Run 11          Run 12
==================================  ==============  ==============
Port skew, func, slow (ns)          0.627           within 0.5
Port skew, shift, slow (ns)         1.485           within 1.2
Clock slew at registers, typ (ps)   151.6           within 150
Clocks check items passed           9 of 13         13 of 13
Setup, sign-off (ns)                +0.516          +0.386
Hold, sign-off (ns)                 +0.015          +0.070
Idle power (mW)                     3.457           4.068
Full load (mW)                      32.966          33.933
Idle, % of full load                10.5            12.0
Two lanes, % of full load           33.7            34.9
Cells after routing                 74,948          74,622
==================================  ==============  ==============

The always-running pads cost about 0.6 mW in idle, and idle power is
12.0% of full load, within the 15% target with 3 points of margin. The
whole sign-off of this layout is recorded in ``runs/README.rst``.
