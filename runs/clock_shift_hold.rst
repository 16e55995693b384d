.. ------------------------------------------------------------------
.. clock_shift_hold.rst
.. Hold repair in scan shift after the tree
.. ------------------------------------------------------------------

=======================================
Run 6: hold repair in scan shift
=======================================

1. Change
=========

After the functional repair, the clock tree hook set ``test_mode`` to 1,
so that the ring registers take ``clk`` through the clock mux, repaired
hold once more and set ``test_mode`` back to 0. The gate subtrees were
padded up to the latest register of 95 % of the gates (90 % in run 5),
which brings the mean arrival 0.04 ns nearer the latest input register.

2. Result
=========

The functional hold passed and the shift hold improved from 342 to 53
failing endpoints, but two faults were left::

  fail setup/func/slow_1p08V_125C: -0.11052 ns (at least 0),
    u_scheduler.u_selector.search_position[8]$_DFFE_PN0P_/Q to
    u_scheduler.u_slot_pool.search_slot[6]$_DFF_PN0_/D; 4 of 24419 endpoints miss
  fail hold/shift/slow_1p08V_125C: -0.232 ns (at least 0), ring_in_data[25] to
    u_ring.u_registers.mem_wdata_high[25]$_DFF_PN0_/D; 53 of 36297 endpoints miss

The setup path starts at an ungated register, which the functional
repair had given two delay cells (1.0 ns together) right at its output
for the hold of its short paths into gated registers. They also delay
its one long path. The flow's own report gave this path +0.16 ns, and
sign-off, with the slow corner's larger wire values, -0.11 ns. The
shift hold faults are on the ring input ports. With ``test_mode`` set
in the functional constraints, the ring ports still count from
``ring_clk``, which then clocks nothing, so the repair never saw them.
In the shift constraints they count from the mean of ``clk``.

The figures of the run are given in the table below.

==========================================  ==========
Figure                                      Run 6
==========================================  ==========
Idle over full load (%)                     14.5
Two lanes over full load (%)                36.4
Setup slack, func, slow, sign-off (ns)      -0.111
Hold slack, shift, slow, sign-off (ns)      -0.232
Standard cells                              70,332
==========================================  ==========

Run 7 repairs under the shift constraints themselves and keeps a setup
margin in every repair.
