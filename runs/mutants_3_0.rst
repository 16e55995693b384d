.. ------------------------------------------------------------------
.. mutants_3_0.rst
.. Surviving mutants of the release 3.0 RTL
.. ------------------------------------------------------------------

=========================================
Surviving Mutants of the Release 3.0 RTL
=========================================

1. Result
=========

Release 3.0 rewrote parts of the dwell scheduler, the statistics unit
and the lanes to recover area, and the sign-off's mutant check draws
its mutants from the RTL's text, so it made a new draw. On the release
3.0 RTL (commit ``8d3f08e``) it caught 25 of 30 mutants of the main
draw, one under the bar of 26, and 16 of 20 of the control draw, over
the bar of 14. The run was ``signoff run signoff/sprt_verifier.toml -j
6 --only mutants`` and took 432 s. It reported the following lines.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 432 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 24 (all): rtl/epoch_timer.sv:47: u_scheduler.u_epoch_timer.cycle_count[0]
                 inverted in 'cycle_count != CYCLE_LIMIT', in the logic of
                 u_scheduler.u_epoch_timer.cycle_enable (Yosys's $ne, pin A, bit 0 of 11)

The two draws are compared in the following table.

==========================  ============  ============  ======
Draw                        Release 2.1   Release 3.0   Bar
==========================  ============  ============  ======
Main, caught of 30          23            25            26
Control, caught of 20       16            16            14
Main survivors              7             5
Control survivors           4             4
==========================  ============  ============  ======

No survivor changes an output in any run or sweep below, so no case
was added. Each proof of the check stopped at its CPU limit of 20 s
undecided, so none of the nine was replaced, and the miss stays in
``tb/pending`` as a fault of the check's reach on this design.

2. Survivors
============

The survivors and the reason that each changes no output are listed
in the following table. Lines are those of the check's report.

==========  =============================================  ============================================================
Survivor    Mutant                                         Why no output changes
==========  =============================================  ============================================================
9           ``shift > 8`` becomes ``shift > 9`` in the     The statistics unit clamps the shift to 8 again when it
            configuration crossing                         latches the configuration at the marker, and nothing else
            (``config_transfer.sv``, line 203)             reads the crossed value
15          The sample port's ``group_marker`` is never    Every reader qualifies it with ``group_valid``, which is
            reset (``sample_port.sv``, line 38)            reset, and it takes its input again at the first edge
23          The scheduler gate's enable stuck at 1         In a cycle in which the enable is low, every register behind
            (``dwell_scheduler.sv``, line 381)             the gate would load the value that it holds, so the open
                                                           gate only costs power
24          Bit 0 of the epoch count inverted in its       The count stops at 2,046 instead of 2,047, a value that
            limit compare (``epoch_timer.sv``, line 47)    nothing compares against. After a compute reset it runs
                                                           from 0 instead of waiting at 2,047, and passes cycles 33
                                                           and 40 before the first marker, where the statistics unit
                                                           is empty and the initialization after the reset holds off
                                                           the selection
26          ``prefetch_done`` is never reset               It holds the statistics gate open itself and clears at the
            (``llr_update.sv``, line 211)                  first edge of any reset, while the adder inputs and word
                                                           writes that it selects are in reset
90          ``prefetch_busy`` stuck at 1                   As for 23, through the statistics gate
(control)   (``statistics_unit.sv``, line 284)
100         Lane 5's ``served_result`` stuck at 1          The lane marks its chain word valid at every close, also
(control)   (``correlator_lane.sv``, line 108)             in an epoch that it sat out. The statistics unit admits a
                                                           word only where its own service flag for the lane is set,
                                                           and that flag is set only for a lane that started at the
                                                           marker, which runs to the close
101         The sample register loads with no lane         The lanes read the register only through the pair
(control)   active (``sprt_verifier.sv``, line 94)         registers, and a lane that takes a group has been active
                                                           since its context was loaded, long before its marker
108         Lane 3's slot choice ignores ``cut_pass``      A cut pass then overwrites lane 3's selected slot. The
(control)   (``slot_selector.sv``, line 268)               cutting marker has aborted the loader, and the served flags
                                                           taken at the end of a cut pass are those of an epoch cut
                                                           before cycle 800, which starts no lane, so the slot is
                                                           never compared
==========  =============================================  ============================================================

3. Tracing
==========

Each survivor was applied by hand to a copy of the RTL outside the
repository. A lost reset was made a register without reset, as the
check's netlist holds that reset input inactive. A counter in the
mutated module counted the cycles in which the changed logic differed
from the original, with a copy of the register and its reset for 15
and 26. Every run of ``design.json`` was made on each copy with ``make
bench THREADS=4``. The copy was then built again from the sign-off's
bench sources, without the gate window check, and with the sign-off's
initialization (``--x-initial unique --x-assign unique``, run with
``+verilator+rand+reset+1 +verilator+seed+1``). A module bound into the
top wrote ``cand_ready``, ``vrd_valid``, ``vrd_data``,
``ring_out_valid`` and ``ring_out_data`` at every falling edge of both
clocks, 1,631,978 lines over the twelve runs, and each trace was
compared byte for byte with the clean RTL's.

Two sweeps were played on the clean copy and on all nine. The first
has 28 reset starts, built as ``reset_release_1`` with the first marker
30 to 50 and 2,044 to 2,050 cycles after the release. The second has
25 cases with a compute reset 36 to 60 cycles after a marker while
eight lanes run, which covers the prefetch of every lane. Their cases
were generated by the model into a scratch folder and were not
committed, because no mutant fails them.

The results are given in the following table. The counts are summed
over the twelve traced runs.

==========  ==============  ============  ============  ================================================
Survivor    ``make bench``  Traced runs   Sweeps        Changed logic reached
==========  ==============  ============  ============  ================================================
9           12 of 12 pass   Equal         Equal         9 captures of SHIFT 9 (``config``, ``ring``)
15          12 of 12 pass   Equal         Equal         2 cycles (``resets``)
23          0 of 12 pass    Equal         Equal         1,152,460 cycles with the original enable low
24          12 of 12 pass   Equal         Equal         107,760 cycles, and 286 passes of cycle 33 or 40
                                                        before a marker (93 and 100 in the sweeps)
26          12 of 12 pass   Equal         Equal         12 cycles, one at the first reset of each run
                                                        (8 more in the second sweep, at a compute reset
                                                        during a prefetch)
90          0 of 12 pass    Equal         Equal         1,409,485 cycles with the original enable low
100         12 of 12 pass   Equal         Equal         452 closes at which lane 5 was not served
101         12 of 12 pass   Equal         Equal         195,074 cycles with every lane idle
108         12 of 12 pass   Equal         Equal         20 choices in a cut pass (``two_lanes``, ``idle``,
                                                        ``reinit``)
==========  ==============  ============  ============  ================================================

Every traced run passed, survivors 23 and 90 included. In ``make
bench`` those two fail every run on the gate window check (``gate
window: scheduler gate enabled outside its window`` and the same for
the statistics gate), which the sign-off's bench cannot take. Survivor
26 is not reached in ``make bench``, whose registers start at 0, and is
reached once in every traced run, whose registers start at all ones.

4. Not Run or Not Checked
=========================

The check was not run again with a larger ``patience``, since release
2.0's record found the same proof limit with ``patience = 10``. No
equivalence proof of the nine mutants was made outside the check, and
the traces cover only the bench's cases and the two sweeps. The RTL
edits follow the check's description and its mutated netlist, but were
not simulated as that netlist. The power cost of survivors 23 and 90
was not measured on this release.
