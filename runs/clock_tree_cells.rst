.. ------------------------------------------------------------------
.. clock_tree_cells.rst
.. Run 25: clock tree cells and cluster size
.. ------------------------------------------------------------------

==========================================
Run 25: Clock Tree Cells and Cluster Size
==========================================

1. Cause
========

After run 24 the always-running level of ``clk`` took 2.99 mW of the
3.662 mW in idle, 1.826 mW of it in 112 tree buffers. Split by tree,
the trunk to the 138 gates took 0.78 mW in 27 buffers (22 of them x8)
and the always-running registers' tree 0.85 mW in 63 buffers (20 of
them x8). The tree builder had sized both trees for a clock-pin slew of
0.2 ns at the slow corner with cells up to x8 and clusters up to 500 um
across. The settings had been chosen for a trunk of 619 sinks, and the
two trees now have 139 and 280.

2. Fix
======

The tree builder was run with x8 and x4 cells at most and with four
cluster diameters, each layout rebuilt from run 24's synthesis to the
GDS, and measured with ``make power-breakdown POWER_STAGE=final``.
The results are given in the following table.

=====  ========  =======  =========  =======  ===============  =====  ===========
Cells  Cluster   Idle     Two lanes  Full     Level 0 buffers  Hold   Setup slow,
       (um)      (mW)     (mW)       (mW)     (cells, mW)      cells  hold fast (ns)
=====  ========  =======  =========  =======  ===============  =====  ===========
x8     120       3.684    11.490     33.620   124, 1.870       4,638  +0.627, +0.084
x8     250       3.552    11.142     32.982   119, 1.718       4,292  +0.471, +0.068
x8     350       3.568    11.205     33.209   115, 1.747       4,481  +0.654, +0.073
x8     500       3.662    11.253     33.152   112, 1.826       4,220  +0.553, +0.113
x4     150       3.294    10.909     32.649   134, 1.462       5,148  +0.711, +0.055
x4     250       3.269    10.786     32.340   130, 1.446       5,247  +0.523, +0.101
x4     350       3.299    10.834     32.062   139, 1.498       4,870  +0.483, +0.055
=====  ========  =======  =========  =======  ===============  =====  ===========

An x8 cell takes about 11 uW of internal power at 137 MHz against 3 uW
for an x2, and the x4 trees spent less on internal power than they
gained in wire. The registers take the clock about 0.3 ns later with
x4 cells, and the hold repair adds some 950 more delay cells in the
data paths, most of which switch only with their data. Clusters of 250 um
gave the least idle power with either cell set. A try with clusters of
six sinks stopped in the clock hook, because no leaf had room left for
an SRAM driver. The flow now builds the trees from cells up to x4 in
clusters of 250 um.

3. Result
=========

Run 25 was built from synthesis with the new settings and gave the x4,
250 um row exactly. It was checked with ``make clock-report`` and
``signoff run --only slack,clocks,electrical``. The figures before and
after are given in the following table.

=========================================  ==============  ==============
Figure                                     Run 24          Run 25
=========================================  ==============  ==============
Idle (mW)                                  3.662           3.269
Two lanes busy (mW)                        11.253          10.786
Full load (mW)                             33.152          32.340
Level 0 in idle, tree buffers (mW)         1.826           1.446
Clock skew of ``clk``, slow (ns)           0.301           0.412
Mean arrival of ``clk``, slow (ns)         2.392           2.708
SRAM clock pins from the mean, slow (ns)   -0.04 to +0.07  -0.12 to -0.04
Setup slow, hold fast, flow (ns)           +0.553, +0.113  +0.523, +0.101
Hold buffers                               4,220           5,247
Standard cells                             73,249          75,064
Utilization (%)                            54.84           55.20
=========================================  ==============  ==============

The sign-off's slack, clocks and electrical checks passed. Setup was
+0.660 ns (functional, slow) and hold +0.068 ns (scan shift, fast),
against +0.406 and +0.076 ns in run 24::

    port_skew/func/slow_1p08V_125C/clk 0.10133 ns (at most 0.5)
    slew/func/typ_1p20V_25C 111.16 ps (at most 150)
    port_skew/shift/slow_1p08V_125C/clk 0.81914 ns (at most 1.2)

Idle is still 0.87 mW over the release 2.0 target on the release 1.2
RTL, because 303 registers and 153 gates remain on the always-running
level. Global routing left 25 tracks of overflow on 24 gcell edges,
which detailed routing closed without a marker. DRC, LVS and the other
sign-off checks were not run.
