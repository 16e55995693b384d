.. ------------------------------------------------------------------
.. layout_first_pass.rst
.. First layout run from placement to GDS
.. ------------------------------------------------------------------

=========================================
Run 1: first pass from placement to GDS
=========================================

1. Run
======

The placed design (63,871 cells, 51.9 % utilization, setup slack
+0.351 ns at the slow corner) was taken through the clock tree, global
and detailed routing, antenna repair, fill, the final report and the
GDS merge with ``make layout-cts layout-grt layout-route layout-finish
gds``. Every stage ended without a timing miss, with no router marker
and no antenna violation. The whole sign-off was started on the result
and stopped after one minute, because its netlist reader refused the
final netlist.

2. Failure
==========

The sign-off's netlist step reported a name that is both a cell and a
net::

  ERROR: Cannot add cell `\llr_bank1.u_macro_clock_leaf' because a
  signal with the same name was already created

The leaf nearest ``llr_bank1`` already drove eight loads, so the clock
tree hook gave the SRAM a copy of that leaf's driver, and named the new
cell and its output net alike. The database accepts that, and the
router's own steps ran on it, but a Verilog netlist cannot hold it.

3. Fix
======

The copy is now named ``<sram>_clock_buffer`` and its net
``<sram>_clock``, and the small-tree buffers likewise take a cell name
apart from their net name. The leaf choice was also made to check the
parent net's load before a copy is added, and to stop with an error
when no leaf or parent has room.

The layout figures of run 2 equal those of this run, because only the
names changed. They are listed in the table of runs.
