.. ------------------------------------------------------------------
.. sram_clock_leaves.rst
.. SRAM clock pins on leaves of their own
.. ------------------------------------------------------------------

======================================
Run 3: SRAM clock pins on own leaves
======================================

1. Cause
========

The sign-off of run 2 passed the clock slew at the typical corner with
7 ps to spare::

  slew/func/typ_1p20V_25C: 142.98 ps (at most 150),
  g_lane[3].u_lane.start_input$_DFF_PN0_/CLK; 0 of 11957 pins over

The worst pins were the SRAM clock pins and the registers beside them.
In run 2 each SRAM joined the register leaf nearest its clock pin, and
that leaf's driver was often the smallest buffer, sized by the tree
for a few nearby registers. The SRAM pin lies 200 to 450 um from the
nearest leaf of the ungated tree, so the leaf got that wire too. At
``rec_bank1`` the leaf ``clknet_leaf_128_clk`` (an ``sg13g2_buf_1``
with one register) reached the SRAM with 187 ps and its register with
140 ps.

2. Fix
======

The clock tree hook now gives each SRAM a leaf of its own. A
``sg13g2_buf_8`` (``sg13g2_inv_8`` under an inverting leaf) is put
beside the driver of the nearest register leaf, on that driver's
parent net, and drives the SRAM pin alone. The SRAM's clock then
arrives with the registers of that leaf, within 0.1 ns of the mean at
the slow corner. The other leaves are left as the tree built them.

3. Result
=========

The figures before and after are given in the table below. The
sign-off figures of run 3 come from ``--only clocks,slack,electrical,routing``,
which passed.

===================================  ==========  ==========
Figure                               Run 2       Run 3
===================================  ==========  ==========
Clock slew at typical, worst (ps)    143         53
Clock skew, clk, slow (ns)           0.247       0.270
Port skew, worst (ns)                0.139       0.163
Setup slack, func, slow (ns)         +0.465      +0.397
Hold slack, func, fast (ns)          +0.047      +0.068
Hold slack, shift, fast (ns)         +0.058      +0.059
Standard cells                       68,163      68,388
===================================  ==========  ==========

The flow's own clock report gives the SRAM pins 0.026 ns before to
0.095 ns after the mean latency of ``clk`` (2.441 ns) at the slow
corner, and a skew of 0.260 ns over all 11,249 pins of ``clk``.

The whole sign-off was not run again on run 3. Its drc and lvs checks
passed on run 2, and the change adds five cells and their wires, so
they are expected to pass, but they have not been seen to.
