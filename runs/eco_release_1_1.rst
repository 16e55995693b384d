.. ------------------------------------------------------------------
.. eco_release_1_1.rst
.. Runs 16 and 17: the functional ECO of release 1.1
.. ------------------------------------------------------------------

===============================================
Runs 16 and 17: Functional ECO of Release 1.1
===============================================

1. Cause
========

The specification now decides the outcome of a marker in every cycle
of an epoch (Block Specification, section 6.6). Four new cases of the
model cut epochs in each window, and the model was extended to every
marker position. The patched bench was run on the release 1.0 RTL with
``make eco-bench-release``, and three of its twelve runs failed:

::

    FAIL two_lanes+cuts_selection: BENCH FAIL: cuts_selection: verdict 0 is b03c0001fffff0a2,
         expected b07c0001fffffc59 (t_c 4551)
    FAIL config+cuts_loading: BENCH FAIL: cuts_loading: ring entry 14: frame 001000000000
         answered with 801000030100, expected 801000030000 under mask ffffffff0f07
    FAIL reinit+cuts_traffic: BENCH FAIL: cuts_traffic: verdict 68 is 067c000100005211,
         expected 06fc0001000011ba (t_c 24871)

A run stops at its first miss, so each scene was also run alone. The
misses fall into two windows, as the following table shows.

=====================================  =================================================================
Scenes that failed on release 1.0      What the RTL did
=====================================  =================================================================
Cuts at k = 40, 41, 50 and 45 (in      The marker aborted the search during its first pass, so the
traffic)                               round-robin pointer stayed and the next selection took the same
                                       candidates again
Cuts at k = 100, 120, 799, 300 (in     The next epoch started with whichever contexts were complete,
traffic) and 600 with a restart        for example lane 0 alone at k = 100 and all eight at k = 799
=====================================  =================================================================

Cuts before the results deadline (k = 1 to 39), in the second pass, at
k = 800 and later, with ``HALT`` set and with an initialization
pending passed on release 1.0.

2. Fix
======

The RTL change touches three files. ``epoch_timer`` clears the start
mask at a cut before cycle 800. ``slot_selector`` lets a first pass
that a marker cuts run on to its end without choosing a lane, holds
the served flags until then, and makes a selection due meanwhile wait
for it (two new registers, each behind a clock gate of its own).
``dwell_scheduler`` starts the loader on the selector's load strobe.
The patch (``eco/release_1_1.patch``) also carries the model, the
testbench's case folder option and the case scripts. Ten later scenes
reach the cut first pass's corner paths, and two planted selector
faults that the earlier cases passed fail on them.

The ECO (``make eco``) synthesized the patched RTL and took into the
routed database of release 1.0 the fan-in cones of the 76 register and
gate-enable pins listed in ``eco/cones.txt`` and of the two new
registers and two new clock gates. Synthesis also changed the cell
count of units that the patch does not touch (the statistics unit by
40 cells), so the cones are taken by register, not by unit. Its
summary lines were:

::

    eco_cones: 76 endpoints, 4 new registers, 495 cells, 495 internal nets, 197 boundary nets
    eco:    1 s  registers: 6 added, with leaf buffers
    eco:    1 s  cones: 495 cells added
    eco:    1 s  dead gates: 398 cells removed
    eco:   37 s  repair done
    eco:   37 s  737 nets to reroute
    eco:   39 s  detailed route done

Each new register is a scan flop that takes the clock, reset and scan
enable of a neighbour of the same unit. Each new gate takes
its clock from a leaf of the tree with room under the fanout limit of
eight, and drives its register through one leaf buffer. A first try
without that buffer clocked ``start_pending`` 1.232 ns before the mean
in shift mode, over the port skew limit of 1.2 ns, and a first try on
the neighbour's own leaf gave that leaf a fanout of nine.

During repair every start cell and net was held, so only the new cells
and the touched nets changed. In run 17, repair added 30 buffers for
slew and load, resized 51 new cells, added 14 and removed 16 of its own
buffers for setup, and added 8 hold buffers. These lines are from run
17; run 16 differs only in the scan stitching of section 2 below and
in the repair that followed from it.

Run 16 (``make signoff`` from a clean checkout of ``bec76f2``) signed
off both layouts, and every project check on the ECO layout passed
except the floorplan check:

::

    FAIL scan balance: chain lengths 1495 1495 1495 1495 1495 1494 1496 1494
    check_floorplan: 44 passed, 1 failed

Both new registers had been stitched ahead of their common neighbour in
chain 6. Each new register now joins the shortest chain, ahead of that
chain's flop nearest to it: ``cut_pass`` went to chain 5 and
``start_pending`` to chain 6, which leaves seven chains of 1,495 flops
and one of 1,494, as in release 1.0's longest chain. Run 17 built both
layouts again from a clean checkout of ``fca1bef`` with that change.

3. Figures
==========

The size of the ECO, from the sign-off's frozen check against the
release database, is given in the following table with the goals of
the ECO's configuration.

==================  ========  ========  ======
Figure              Run 16    Run 17    Goal
==================  ========  ========  ======
Cells added         536       541       600
Cells removed       398       398       450
Cells resized       0         0         0
Cells moved         0         0         0
Nets rerouted       1,274     1,282     1,500
==================  ========  ========  ======

The ECO stage took 40 s, its final report and GDS about 25 s, and the
synthesis of the patched RTL 13 s. The base layers, Metal1 to Metal5
and Via1 to Via4 changed. TopVia1 and TopMetal1, which hold the grid's
straps and the pins, did not (the frozen check of run 17 holds both
layers), and TopMetal2 holds nothing:

::

    Metal5     changed        98 shapes removed     226 added
    TopMetal1  unchanged       0 shapes removed       0 added
    TopVia1    unchanged       0 shapes removed       0 added

Timing before (run 13, release 1.0) and after (run 17, ECO) is given in
the following table, in ns, from the sign-off on extracted parasitics.
The worst setup path of run 17 is one of the ECO's own, from the slot
pool's search result into the pointer (``search_slot[1]`` to
``pointer[8]``). Run 16's worst setup slack was +0.351 ns.

===========================  ==========  ==========
Slack                        Run 13      Run 17
===========================  ==========  ==========
Setup, func, slow            +0.386      +0.272
Setup, func, typical         +1.853      +1.852
Setup, func, fast            +2.411      +2.411
Hold, func, fast             +0.074      +0.073
Setup, shift, slow           +15.764     +15.757
Hold, shift, fast            +0.070      +0.069
===========================  ==========  ==========

Run 17's release sign-off passed 31 checks. It left out the kit's
extra DRC rules, which it does not run above 10,000 cells (they passed
on run 16's ECO layout), and the density rules. Every project check
passed on the same layout. The standard-cell power of the workloads
was 4.094 mW idle, 11.878 mW with two lanes and 33.962 mW at full load
(12.1% and 35.0%), against 4.068, 11.852 and 33.933 mW in release 1.0.

4. Unchecked
============

The ECO was planned from the RTL's register list. The sign-off's
equivalence check proves the ECO netlist equal to the resynthesized
patched netlist, which shows that list complete. A mutant in the new
logic (``!cut_pass`` stuck at 1 in lane 3's choice) survives: it
writes lane 3's chosen slot during a cut first pass, and that value is
only ever taken with lane 3 marked idle. A marker in the first cycles
after a compute reset release and a wrap of the stream epoch count
are reached by no case (review findings R5-14 and R5-1).
