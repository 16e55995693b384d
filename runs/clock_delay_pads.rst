.. ------------------------------------------------------------------
.. clock_delay_pads.rst
.. Run 27: delay cells in the balancing pads
.. ------------------------------------------------------------------

==========================================
Run 27: Delay Cells in the Balancing Pads
==========================================

1. Cause
========

In run 26 the balancing pads took 0.92 mW with two lanes busy and
3.05 mW at full load, in 1,316 cells. Each round of the
balancing put one more x2 buffer behind a gate, or one more x4 buffer
in front of an early leaf, and each gave only about 0.1 ns at the slow
corner, so a gate 1.3 ns early got a chain of 13 cells. The
always-running group took six delay cells of 0.2 ns at its root.

2. Fix
======

The first pad behind a gate, or in front of a leaf, is still a buffer,
since it drives the registers. Every later round puts a delay cell
ahead of it, the longest of ``sg13g2_dlygate4sd3_1`` (0.55 ns),
``sg13g2_dlygate4sd1_1`` (0.20 ns) and ``sg13g2_buf_2`` (0.10 ns) that
fits the gap, and the root of the always-running tree and the leaf
pads of early registers are padded the same way. The list stands in
``CTS_DELAY_CELLS``. The clock hook reported::

    Gate subtrees: 715 cells in 6 rounds, latest register 2.826 to 3.138 ns
    Always-running registers: 2 delay cells at the root, mean 2.935 ns, gated mean 2.880 ns

3. Result
=========

Run 27 was built on the release 2.0 RTL from synthesis to the GDS,
measured with ``make power-breakdown POWER_STAGE=final`` and checked
with ``signoff run --only slack,clocks,electrical``. The figures before
and after are given in the following table.

=========================================  ==============  ==============
Figure                                     Run 26          Run 27
=========================================  ==============  ==============
Idle (mW)                                  1.398           1.304
Two lanes busy (mW)                        9.299           8.877
Full load (mW)                             31.854          30.568
Pads, two lanes busy (cells, mW)           1,316, 0.920    722, 0.489
Pads, full load (mW)                       3.052           1.650
Setup slow, hold fast, flow (ns)           +0.444, +0.099  +0.338, +0.094
Hold buffers                               3,885           3,837
Standard cells                             73,548          73,173
Utilization (%)                            55.04           54.90
=========================================  ==============  ==============

The sign-off's slack, clocks and electrical checks passed, with setup
+0.748 ns (functional, slow) and hold +0.075 ns (scan shift, fast)::

    port_skew/func/slow_1p08V_125C/clk 0.2825 ns (at most 0.5),
        u_scheduler.u_slot_pool.snapshot[318]$_DFF_PN0_/CLK at 3.021, mean 2.738
    slew/func/typ_1p20V_25C 110.44 ps (at most 150)
    port_skew/shift/slow_1p08V_125C/clk 0.8364 ns (at most 1.2)

Pads now cost 0.42 mW less with two lanes busy and 1.40 mW less at full
load. The worst port register in operation is a late one (0.28 ns
after the mean), which no pad can correct. The same layout was built
twice, in a scratch folder and from the committed settings, and gave
the same figures. Global routing left 4 tracks of overflow on 4 gcell
edges, which detailed routing closed without a marker. DRC, LVS, IR
drop, the bench on the netlist and the equivalence check were not run.
