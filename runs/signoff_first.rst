.. ------------------------------------------------------------------
.. signoff_first.rst
.. First whole sign-off run on the routed layout
.. ------------------------------------------------------------------

================================
Run 2: first whole sign-off run
================================

1. Run
======

The layout of run 1, with the clock copy renamed, was rebuilt from the
placed design and judged with ``make signoff-run`` (six cores, 48
minutes, most of it in the kit's DRC deck and the mutants). The files
were the synthesis netlist ``build/flow/synth/sprt_verifier.v`` and the
final ``6_final.def`` and ``6_final.gds`` of the flow, as the sign-off
configuration names them. The verdict was::

  SIGNOFF FAIL sprt_verifier (not signed off): 27 passed; failed:
  mutants, crossings, record; not applicable: frozen, rebuilt, levels,
  faults

Every layout and timing check passed: placement, macros, grid,
antenna, routing, drc, lvs, power, ir, parasitics, corners, slack,
clocks, electrical, sdc, constrained and exceptions.

2. Failing checks
=================

**crossings.** No ``[[crossing]]`` entry is listed yet, so every
crossing is reported as unlisted::

  fail unlisted/func: 430 crossings with no [[crossing]] entry:
    ring_rst_n (asynchronous) to u_ring_reset_sync.second_stage (ring_clk),
    rst_n (asynchronous) to u_reset_sync.second_stage (clk),
    u_ring.u_config_transfer.acknowledge (clk) to
    u_ring.u_config_transfer.u_acknowledge_sync.first_stage (ring_clk)
    and 10 more
  fail unlisted/shift: 11551 crossings with no [[crossing]] entry:
    ring_rst_n (asynchronous) to u_ring_reset_sync.second_stage (clk),
    rst_n (asynchronous) to u_verdict_queue.write_index[2] (clk)

The drafts of the sign-off are in
``build/signoff/full/crossings/unlisted.toml``. Three groups of the
functional mode are marked there as of unknown scheme: the held data of
``u_ring.u_status_snapshot``, and ``result_data`` and ``access_data`` of
``u_ring.u_memory_access``. These are the data registers of the
four-phase handshakes, which must be listed with their request and
acknowledge. The shift mode entry covers both resets, which reach every
register through the test bypass. This is a matter of the configuration
and of the design's crossing list, not of the layout.

**mutants.** The testbench caught 22 of 30 mutants (73.3 %, at least
85 % required), and 75 % of the control mutants::

  fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved
  equivalent)

The survivors include ``u_sample_port.group_marker`` and
``u_statistics.u_llr_update.prefetch_done`` never reset, a stuck
``lane_running`` term of the status count, and the match of
``release_slot`` in ``u_scheduler.u_slot_pool``. The list is in
``build/signoff/full/mutants/mutants.csv``.

**record.** The run has no recorded figures to be held to::

  error run: runs/signoff.csv has no row for sprt_verifier: run once
  with --record, and commit it

The next whole run should be made with
``make signoff-run SIGNOFF_FLAGS=--record`` and the file committed.

3. Figures
==========

The main figures of the sign-off are compared with those of the flow
in the table below. Slacks are in ns, with the constraints' uncertainty.

==============================  ============  ============
Figure                          Flow          Sign-off
==============================  ============  ============
Setup slack, func, slow         +0.455        +0.465
Setup slack, func, fast         +2.251        +2.273
Hold slack, func, slow          +0.170        +0.161
Hold slack, func, fast          +0.048        +0.047
Hold slack, shift, fast                       +0.058
Clock skew, clk, slow           0.239         0.247
Mean clock latency, clk, slow   2.445         2.418
Port skew (worst)                             0.139
Clock slew at typical (ps)                    143 (limit 150)
Router markers                  0             0
DRC markers                                   0
Wire length (um)                3,966,977     3,966,977
Power, workload (mW)                          37.4
Static IR drop (%)              0.18          0.03
==============================  ============  ============

The flow's final report agrees with the sign-off's timing to 10 ps.
The two IR drops are not comparable. The flow's figure rests on its
own estimate of the current, and the sign-off's on the workload's
power fed at the TopMetal1 pins.

4. Open points
==============

The clock slew at the typical corner left 7 ps to its limit, at
``g_lane[3].u_lane.start_input`` and at the SRAM pin on the same leaf.
Run 3 gives each SRAM a leaf of its own and brings it to 53 ps.

The fast-corner hold slack of 47 ps rests on a repair margin of 0.1 ns
that the routing and extraction ate into. It passes, but with little
to spare.

The SRAMs are black boxes in drc and lvs, and the kit's density rules
were not run (``[decks] density`` is not set).
