.. ------------------------------------------------------------------
.. release_2_1.rst
.. Sign-off of release 2.1
.. ------------------------------------------------------------------

========================
Sign-off of Release 2.1
========================

1. Runs
=======

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of ``841bf10`` (58 minutes, 8 threads, the flow at its pinned 6). Its
layout is byte for byte that of run 36 (``hold_recovery_2_1.rst``). The
sign-off gave **SIGNOFF OPEN**: 28 checks passed, the kit's extra DRC
rules among them, and the mutant check is open on its row in
``tb/pending``; frozen, rebuilt, levels, faults and record were not
applicable, and the run's figures were written to ``runs/signoff.csv``.
Every project check passed (``excerpts/signoff_run37.txt``): floorplan
45 of 45, scan shift through 8 chains, four-state reset 11 of 11, no
TopMetal2, spares 674 of 674 and the planted spare faults found, clock
report, gated flops, hand-off views 21 and 3, the abstract against
release 1.2 (5 of 5, antenna figures differing on 270 pins) and the
power workloads 12 of 12 with the release 2.1 targets.

Run 38 is ``signoff run --release`` on run 37's layout
(``excerpts/signoff_release_2_1.txt``, 26 minutes): **SIGNOFF FAIL** on
the mutant check alone, since a release allows no open item; 29 checks
passed, the record check against run 37's figures among them (17 of
17). It left out the kit's extra DRC rules, which it does not run above
10,000 cells (they passed in run 37), and did not check density.

2. Timing
=========

Slack from the sign-off, in ns, is given in the following table
against release 2.0's (run 29).

=======  ======  ===========  ===========  ===========  ===========
Mode     Corner  Setup 2.0    Setup 2.1    Hold 2.0     Hold 2.1
=======  ======  ===========  ===========  ===========  ===========
func     slow    +0.743       +0.830       +0.148       +0.141
func     typ     +1.940       +1.861       +0.084       +0.079
func     fast    +2.474       +2.432       +0.052       +0.030
shift    slow    +14.307      +16.096      +0.146       +0.141
shift    typ     +18.271      +18.642      +0.083       +0.079
shift    fast    +19.022      +19.064      +0.054       +0.021
=======  ======  ===========  ===========  ===========  ===========

The clock's slew at the register pins is 110.4 ps (111.2), its
sign-off skew 1.243 ns (1.320), the port skew 0.776 ns and the mean
arrival of ``clk`` 2.756 ns at the slow corner. The project's clock
report gives 1.305 to 3.156 ns at the slow corner, of which the low end
is the five SRAM clock pins (1.31 to 1.39 ns, 1.34 to 1.42 ns before
the mean of 2.722 ns), and skips the 105 spare flops, whose clock pins
are tied. The worst hold is in shift at the fast corner, on the status
crossing (``u_status_snapshot.held_data`` to ``ring_status_word``),
which in shift is a path of one clock through the test clock mux.

3. Cells and area
=================

=================================  ============  ============
Quantity                           Release 2.0   Release 2.1
=================================  ============  ============
Cells after synthesis              57,063        56,890
Standard cells in the layout       73,134        71,387
Cell area (um2)                    1,338,724     1,317,958
Utilization                        54.9%         54.2%
Hold cells                         3,780         940
Delay cells (clock tree among)     2,023 (356)   679 (336)
Spare cells                        none          1,470 (2.06%)
Global route overflow (tracks)     5             6
=================================  ============  ============

Spares stand in 105 clusters of 14 cells on the grid of specification
section 11.1; the farthest cell lies 125.9 um from a cluster centre and
every tie drives at most 8 inputs (spare check of run 37).

4. Power
========

Power from the project's check on run 37's routed netlist (typical
corner, cells and SRAMs, the bench's activity) is given in the
following table, in mW.

=================  ============  ============  ============
Workload           Release 2.0   Release 2.1   Target
=================  ============  ============  ============
Idle               1.335         1.307         1.36
Two lanes busy     8.984         8.679         9.16
Full load          30.539        29.832        31.15
=================  ============  ============  ============

Idle is 4.4% and two lanes 29.1% of full load in standard-cell power,
and 11,889 of 12,064 flops (98.5%) are behind clock gates, the 105 spare
flops counted as flops without one. By clock level, in mW, the figures
are given in the following table.

=====  ==========  ======  =======  =========  =======
Level  Kind        Cells   Idle     Two lanes  Full
=====  ==========  ======  =======  =========  =======
0      Buffers     45      0.418    0.418      0.418
0      Pads        12      0.048    0.048      0.048
0      Gates       45      0.074    0.088      0.124
0      Registers   70      0.142    0.142      0.142
1      Buffers     482     0.057    0.303      0.940
1      Pads        259     0.049    0.233      0.791
1      Gates       212     0.006    0.103      0.386
1      Registers   1,658   0.242    0.702      1.320
2      Buffers     1,882   0.012    0.885      3.310
2      Pads        422     0.001    0.164      0.751
2      Registers   10,231  0.031    3.257      12.976
=====  ==========  ======  =======  =========  =======

Against run 29, the first-level and second-level trees have 94 and
250 fewer buffers. The sign-off's own power check, on its own workload,
gave 30.56 mW (31.17 in run 29).

5. Not done
===========

- The mutant check stays open (``tb/pending``): the draw is release
  2.0's, 23 of 30, and its proofs still stop at their limit.
- The slot pool's snapshot subtree sees the clock about 0.28 ns after
  the active-bit gates that launch into it, and its 602 hold cells are
  the largest class left.
- The final netlist's ``rtl`` check leaves 101 of 37,151 compare points
  on 20,000 random cycles (100 in release 2.0).
