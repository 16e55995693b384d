.. ------------------------------------------------------------------
.. clock_trunk_hold.rst
.. Hold margin and first sign-off of the shallow trunk
.. ------------------------------------------------------------------

===================================================
Run 5: hold margin and first check of the new trunk
===================================================

1. Change
=========

The hold margin of the repair after the tree and after global routing
was raised from 0.10 to 0.15 ns, to cover the 0.1 ns that extraction
took off the input paths of run 4. The sink clusters of the tree were
allowed to span 500 um, and the slew aim of the trunk was set to 200 ps.
The layout was built in ``build/flow`` to GDS and checked with
``signoff run --only clocks,slack,electrical``.

2. Result
=========

The clocks and electrical checks passed, the clock-pin slew and the port
registers included. The slack check failed in two places::

  fail hold/func/fast_1p32V_m40C: -0.0136 ns (at least 0), cand_data[37] to
    u_scheduler.u_intake.record_data[37]$_DFF_PN0_/D; 1 of 23789 endpoints miss
  fail hold/shift/slow_1p08V_125C: -1.0385 ns (at least 0),
    u_ring.u_status_snapshot.u_acknowledge_sync.first_stage$_DFF_PN0_/Q to
    u_ring.u_memory_access.access_data[11]$_DFF_P_/SCD; 342 of 36297 endpoints miss

The first is the input register of run 4, 14 ps short at sign-off where
the flow's own report gave +0.026 ns. The second is new. In scan shift
the clock mux gives ``clk`` to the ring registers, and the paths
between the two domains, which are crossings in operation, become hold
paths of one clock. The trunk no longer waits for the gates behind the
mux, so the gated ring registers see ``clk`` at 2.0 to 2.5 ns at the
slow corner while the ungated compute registers see it at 0.9 ns. The
repair after the tree times the functional mode only, in which these
paths have no hold check, so none of them was repaired. All 342
endpoints are in ``u_ring``.

The figures of the run are given in the table below.

==========================================  ==========
Figure                                      Run 5
==========================================  ==========
Idle over full load (%)                     14.5
Two lanes over full load (%)                36.5
Full-load standard-cell power (mW)          30.840
Setup slack, func, slow, sign-off (ns)      +0.350
Hold slack, func, fast, sign-off (ns)       -0.014
Hold slack, shift, slow, sign-off (ns)      -1.039
Standard cells                              68,353
==========================================  ==========

Run 6 adds a hold repair in scan shift and raises the gate target.
