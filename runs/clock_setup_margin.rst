.. ------------------------------------------------------------------
.. clock_setup_margin.rst
.. Setup margin and the shift constraints in the repair
.. ------------------------------------------------------------------

======================================================
Run 7: setup margin and repair under shift constraints
======================================================

1. Change
=========

Every repair now keeps 0.2 ns of setup slack in hand, which covers the
0.27 ns between the flow's figure and sign-off on the path of run 6.
The hold repair in scan shift reads the shift constraints instead of
setting ``test_mode`` alone, so that the ring ports count from the mean
of ``clk``, and the constraints after the tree are read again behind it.

2. Result
=========

The functional setup and hold passed at sign-off (setup +0.403 ns), and
the shift hold passed at the slow corner. Fourteen ring input paths
were left short at the other two corners::

  fail hold/shift/typ_1p20V_25C: -0.012448 ns (at least 0), ring_in_data[16] to
    u_ring.u_registers.mem_wdata_high[16]$_DFF_PN0_/D; 3 of 36297 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.034749 ns (at least 0), ring_in_data[16] to
    u_ring.u_registers.mem_wdata_high[16]$_DFF_PN0_/D; 11 of 36297 endpoints miss

The router timed ``ring_in_data[16]`` at the fast corner as below, after
the tree (placement wires) and on the final layout (extracted wires).
The wire from the input buffer to the register is estimated at 0.320 ns
and routes at 0.067 ns, so the repair saw 0.19 ns of slack that was not
there. The repair after global routing times the functional mode only.

==========================================  ==========  ==========
Point on the path (ns)                      After tree  Final
==========================================  ==========  ==========
Reference clock arrival                     0.752       0.648
Data at the register D pin                  1.259       0.895
Clock at the register                       1.219       0.978
Hold slack                                  +0.191      -0.012
==========================================  ==========  ==========

A hold margin of 0.3 ns on the whole shift repair was tried next and
added 11,853 delay cells (80,335 cells, 59 % utilization), because every
compute path then wanted 0.15 ns more than the functional repair had
given. That layout was discarded. Run 8 gives the ring inputs alone the
wider margin.
