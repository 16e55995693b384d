.. ------------------------------------------------------------------
.. README.rst
.. Table of layout runs of the verifier
.. ------------------------------------------------------------------

===========
Layout runs
===========

1. Runs
=======

Each run starts from the placed design of the same netlist (56,616
cells after synthesis, 11,957 flops, ``LANES`` = 8) and is built with
``make layout-finish gds``. Slacks are in ns from the flow's final
report on extracted parasitics, with the constraints' uncertainty and
derates. Setup is given at the slow corner and hold at the fast one,
which bind. Overflow is counted in tracks at global routing and DRC in
router markers after detailed routing.

The runs are listed in the table below.

===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================
Run  Stage reached    WNS       TNS       Setup     Hold      Overflow  DRC    Cell area     Util.  Record
                      (ns)      (ns)      slack     slack                      (um2)         (%)
===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================
1    GDS              0.000     0.000     +0.455    +0.048    0         0      1,299,829     53.6   ``layout_first_pass.rst``
2    Sign-off         0.000     0.000     +0.455    +0.048    0         0      1,299,829     53.6   ``signoff_first.rst``
3    GDS              0.000     0.000     +0.448    +0.070    0         0      1,301,718     53.7   ``sram_clock_leaves.rst``
===  ===============  ========  ========  ========  ========  ========  =====  ============  =====  ============================

No run overflowed at global routing. Two gcell edges (three in run 3)
ended one track over their derated capacity, with free tracks left on
each, and detailed routing closed without a marker.

2. Stages
=========

The figures of each stage of run 2 are given in the table below. The
clock tree and global routing stages are timed on estimated
parasitics, the final one on extracted parasitics. Run 3 took 80 s
from the placed design to the GDS, in the same shares.

==================  ==========  ==========  ==========  ==========  ==========  ============  ========
Stage               Setup slow  Setup fast  Hold slow   Hold fast   Time (s)    Cells         Util. (%)
==================  ==========  ==========  ==========  ==========  ==========  ============  ========
Placement           +0.351                                          14          63,871        51.9
Clock tree          +0.203      +2.220      +0.246      +0.100      36          67,448        53.5
Global route        +0.473      +2.239      +0.264      +0.100      17          68,154        53.6
Detailed route                                                      7
Fill                                                                1
Final report        +0.455      +2.251      +0.170      +0.048      4           68,163        53.6
GDS merge                                                           16
==================  ==========  ==========  ==========  ==========  ==========  ============  ========

No stage had a negative slack at either corner, so every TNS was 0.
