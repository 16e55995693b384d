.. ------------------------------------------------------------------
.. mutants_4_0.rst
.. Surviving mutants of the release 4.0 RTL
.. ------------------------------------------------------------------

=========================================
Surviving Mutants of the Release 4.0 RTL
=========================================

1. Result
=========

The sign-off's mutant check draws its mutants from the RTL's text, and
at ``LANES`` = 6 the netlist that it mutates is smaller, so release 4.0
made a new draw. It was run twice on the same RTL and bench (commit
``0626f8f`` and later), with these results.

=================================  ==============  ==============  ======
Run                                Main, of 30     Control, of 20  Bar
=================================  ==============  ==============  ======
``--only mutants`` (380 s)         24 caught       16 caught       26, 14
Run 45, whole sign-off (1,333 s)   25 caught       16 caught       26, 14
=================================  ==============  ==============  ======

The first run proved one mutant equivalent (28, lane 0's shadow
``accept`` with ``~discard`` stuck at 1) and replaced it, and run 45
proved two (28 and 22, the scheduler gate's enable stuck at 1). So the
smaller design lets some of the check's proofs end, where on release
3.0's RTL none did. Each proof runs under a CPU limit of 20 s, and the
one of survivor 22 ended in run 45 and not in the first run. The
survivors of the two runs are the same but for 22, and run 46 (the
release sign-off) gave run 45's result again. A run of the check alone
with ``patience`` raised from 3 to 10, in a scratch copy of the
configuration, gave 24 of 30 with one proved equivalent: the proofs'
CPU limit stays at 20 s whatever the patience.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1333 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The main draw stays one under its bar, and the miss stays in
``tb/pending`` as a limit of the check on this design.

2. Survivors
============

The survivors and the reason that each changes no output are listed
in the following table. Nine of them are release 3.0's survivors
under new numbers (``mutants_3_0.rst``), and 30 is new.

==========  =============================================  ============================================================
Survivor    Mutant                                         Why no output changes
==========  =============================================  ============================================================
9           ``shift > 8`` becomes ``shift > 9`` in the     ``cfg_shift`` is read only by the statistics unit, which
            configuration crossing                         clamps it to 8 again when it latches the shift at the marker
            (``config_transfer.sv``, line 203)
15          The sample port's ``group_marker`` is never    It loads at every edge, in reset too, so it differs only up
            reset (``sample_port.sv``, line 38)            to the first edge, and every reader qualifies it with a valid
                                                           flag that is reset
22          The scheduler gate's enable stuck at 1         Every register behind the gate would load the value that it
            (``dwell_scheduler.sv``, line 381)             holds in a cycle with the enable low, so the open gate only
                                                           costs power (proved equivalent in run 45)
23          Bit 0 of the epoch count inverted in its       The count stops at 2,046 instead of 2,047. After a compute
            limit compare (``epoch_timer.sv``, line 47)    reset it runs from 0 and passes cycles 33 and 40 before the
                                                           first marker, where the statistics unit is empty and the
                                                           initialization after the reset holds off the selection
25          ``prefetch_done`` is never reset               It holds the statistics gate open for its own next edge, where
            (``llr_update.sv``, line 211)                  it loads 0, while every reader of it is in reset
30          The noise-floor SRAM wrapper's                 It differs only up to the first edge in reset, which it gives
            ``read_pending`` is never reset                itself through the SRAM gate. Every requester of the memory is
            (``sram_256x32.sv``, line 64)                  in reset then, so it loads 0, and its extra capture edge
                                                           writes the read register while that register's own reset
                                                           holds it at 0, with the macro disabled
90          ``prefetch_busy`` stuck at 1                   As for 22, through the statistics gate
(control)   (``statistics_unit.sv``, line 284)
95          Lane 5's ``served_result`` stuck at 1          The lane marks its chain word valid at every close. The
(control)   (``correlator_lane.sv``, line 108)             statistics unit admits a word only where its own service flag
                                                           for the lane is set
100         The sample register loads with no lane         The lanes read it only through the pair registers, which load
(control)   active (``sprt_verifier.sv``, line 94)         only for an active pair
105         Lane 3's slot choice ignores ``cut_pass``      At six lanes a cut pass comes only from a marker during the
(control)   (``slot_selector.sv``, line 268)               first pass, before cycle 800, so no lane starts, the loader has
                                                           been aborted, and the next pass writes lane 3's slot again
                                                           before the loader reads it
==========  =============================================  ============================================================

3. Tracing
==========

Each survivor was applied by hand to a copy of the RTL outside the
repository, as for release 3.0 (``mutants_3_0.rst``, section 3): a
lost reset as a register without reset beside a copy with its reset,
and a counter of the cycles in which the changed logic differs from
the original. Every run of ``design.json`` was made on each copy as
``make bench`` makes it. Each copy was then built again from the
sign-off's bench sources alone, with the sign-off's initialization
(``--x-initial unique --x-assign unique``, run with
``+verilator+rand+reset+1 +verilator+seed+1``), and a module bound
into the top wrote ``cand_ready``, ``vrd_valid``, ``vrd_data``,
``ring_out_valid`` and ``ring_out_data`` at every falling edge of both
clocks (1,722,088 lines over the twelve runs), which were compared
byte for byte with the clean RTL's.

Two sweeps were generated at six lanes into a scratch folder and
played on the clean copy and on all ten: 28 reset starts built as
``reset_release_1`` with the first marker 30 to 50 and 2,044 to 2,050
cycles after the release, and 25 cases with a compute reset 36 to 60
cycles after the marker of an epoch in which all six lanes run, which
lands on the prefetch of every lane and on a noise-floor read in
flight. They were not committed, because no mutant fails them.

==========  ==============  ============  ============  ================================================
Survivor    ``make bench``  Traced runs   Sweeps        Changed logic reached
==========  ==============  ============  ============  ================================================
9           12 of 12 pass   Equal         Equal         9 captures of SHIFT 9 (``config``, ``ring``)
15          12 of 12 pass   Equal         Equal         2 cycles (``resets``), none with a valid flag
22          0 of 12 pass    Equal         Equal         1,262,769 cycles with the original enable low
23          12 of 12 pass   Equal         Equal         204,225 cycles, and 286 passes of cycle 33 or 40
                                                        before a marker, none of which started a
                                                        selection (91 and 100 in the sweeps)
25          12 of 12 pass   Equal         Equal         12 cycles, one at the first reset of each run
                                                        (31 in the second sweep)
30          12 of 12 pass   Equal         Equal         0 cycles in the runs, 6 in the second sweep
                                                        (resets during a noise-floor read)
90          0 of 12 pass    Equal         Equal         1,494,952 cycles with the original value low
95          12 of 12 pass   Equal         Equal         458 closes at which lane 5 was not served
100         12 of 12 pass   Equal         Equal         195,883 loads with every lane idle
105         12 of 12 pass   Equal         Equal         19 choices in a cut pass (``idle``, ``two_lanes``,
                                                        ``reinit``), none read by the loader
==========  ==============  ============  ============  ================================================

Every traced run passed, survivors 22 and 90 included. In ``make
bench`` those two fail every run on the gate window check
(``gate window: scheduler gate enabled outside its window`` and the
same for the statistics gate), which the sign-off's bench cannot take,
since it may not reach inside the design. No bench run asserts a
compute reset while a noise-floor read is in flight, so survivor 30 is
reached only in the second sweep. No survivor changes an output, so no
case was added. The power cost of 22, 90, 95 and 100 was not measured.
