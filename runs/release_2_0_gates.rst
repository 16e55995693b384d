.. ------------------------------------------------------------------
.. release_2_0_gates.rst
.. Run 26: first-level clock gates of release 2.0
.. ------------------------------------------------------------------

===============================================
Run 26: First-Level Clock Gates of Release 2.0
===============================================

1. Cause
========

The RTL of release 2.0 (commit ``6fbfd9a``) puts one gate at the clock
entry of the statistics unit, the scheduler and the verdict queue, and
one in each SRAM wrapper ahead of the macro's clock pin. The
always-running level of ``clk`` then holds 70 registers and 45 gates
(303 and 153 before). The clock hook reported::

    Clock gates: 257 moved beside their loads, 2 levels deep, 5 of them beside an SRAM clock pin
    Clock trunk: 30 gates, 42 ungated register pins
    Clock gates: 242 in all, 16 of them clocking other gates

2. Layouts
==========

The release 2.0 RTL was laid out three times from synthesis to the
GDS: with the flow of commit ``c3e89c5`` (the release 1.2 flow), with
the tree of run 24 (x8 cells, 500 um clusters) and with the settings of
run 25 (x4 cells, 250 um clusters). Each was measured with ``make
power-breakdown POWER_STAGE=final``. The results are given in the
following table.

=========================================  ==============  ==============  ==============
Figure                                     Release 1.2     Run 24 tree     Run 26
                                           flow            (x8, 500 um)    (x4, 250 um)
=========================================  ==============  ==============  ==============
Idle (mW)                                  1.802           1.507           1.398
Two lanes busy (mW)                        9.558           9.499           9.299
Full load (mW)                             31.648          32.117          31.854
Level 0 in idle, tree buffers (mW)         0.646           0.552           0.433
Level 0 in idle, pads (mW)                 0.251           0.038           0.042
Setup slow, hold fast, flow (ns)           +0.651, +0.047  +0.755, +0.106  +0.444, +0.099
Hold buffers                               3,764           3,540           3,885
Standard cells                             73,731          73,189          73,548
Utilization (%)                            54.93           54.73           55.04
=========================================  ==============  ==============  ==============

Every layout meets the release 2.0 targets (2.40, 10.50 and 33.99 mW).
The settings of run 25 hold on the smaller trunk: against the run 24
tree they save 0.11 mW in idle and 0.20 mW with two lanes busy. The
always-running group needed six delay cells at its root, because its
42 registers lie close together and their own tree is shallow::

    Always-running registers: 42, mean 1.705 ns, gated mean 2.881 ns
    Always-running registers: 6 delay cells at the root, mean 2.925 ns, gated mean 2.880 ns

3. Clocks and enables
=====================

Each SRAM now hangs on its gate's own net, and the gate was placed 46
to 48 um from the macro's clock pin, outside the 40 um halo. The macro
clock therefore arrives with the gate's output, 1.37 to 1.45 ns before
the mean of ``clk`` at the slow corner (``make clock-report``)::

    clk             11251      1.228      2.679      3.004      1.776
    rec_bank1.u_macro/A_CLK              clk               1.228       -1.451

This gives the read path, which binds at the SRAMs, 1.4 ns more, and
takes the same from the address and write data, which had 5 ns to
spare. The first-level gates take the clock from the trunk at 0.92 to
1.05 ns at the slow corner, and their enables met setup by 1.41 ns or
more (the SRAM gate of ``llr_bank0`` is the worst), the always-running
intake gate by 1.007 ns.

Global routing left 6 tracks of overflow on 6 gcell edges, which
detailed routing closed without a marker. The sign-off checks, the
bench on the netlists and the equivalence check were not run on these
three layouts.
