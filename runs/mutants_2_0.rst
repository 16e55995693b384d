.. ------------------------------------------------------------------
.. mutants_2_0.rst
.. Surviving mutants of the release 2.0 RTL
.. ------------------------------------------------------------------

=========================================
Surviving Mutants of the Release 2.0 RTL
=========================================

1. Result
=========

The sign-off's mutant check draws its mutants from the RTL's text, so
the first-level gates of release 2.0 gave it a new draw. On the
release 2.0 RTL (commit ``6fbfd9a`` and later, with the quiet-block
cases) it caught 23 of 30 mutants of the main draw, under the bar of
26, and 16 of 20 of the control draw, over the bar of 14. Release
1.2's RTL gave 26 of 30 and 17 of 20 with the same check.

Each survivor was applied by hand to a copy of the RTL, and every run
of the bench was made on it with the sign-off's initialization. A
trace of every output (``cand_ready``, ``vrd_valid``, ``vrd_data``,
``ring_out_valid``, ``ring_out_data``) at every falling edge of both
clocks was compared bit for bit with the clean RTL's, and a counter in
the mutated module showed that the changed logic was reached. For
survivors 26 and 29 a further 25 cases swept a compute reset over
cycles 36 to 60 after a marker. No output differed, and no case was
added, because none could fail. The survivors are listed in the
following table.

========  ========================================  ============================================================
Survivor  Mutant                                    Why no output changes
========  ========================================  ============================================================
0         Bit 4 of lane 2's next tag inverted on    The hold path is taken only when a cycle-40 transfer parks a
          its hold input (statistics unit)          released slot, which also clears the entry, and the loader
                                                    rewrites all 12 bits before the entry is valid again
9         shift > 8 becomes shift > 9 in the        The statistics unit clamps the shift again when it latches
          configuration crossing                    the configuration, and nothing else reads it
14        The sample port's group_marker is never   Every reader qualifies it with group_valid, which is reset
          reset
22        The scheduler gate's marker and cycle-40  The gate stays open and only costs power (idle 2.793 mW, two
          terms stuck at 1                          lanes 10.624 mW), so the power check fails
23        Bit 0 of the cycle count inverted in its  The count stops at 2,046 instead of 2,047, a value that
          limit compare (epoch timer)               nothing compares against
26        prefetch_done is never reset              It holds the statistics gate open itself and clears at the
                                                    first edge of any reset, while its readers are in reset
29        nf_ram's read flag is never reset         As for 26, through the SRAM gate
========  ========================================  ============================================================

The check replaces a mutant that a proof shows to change no output,
which would cover all seven, but each proof on this design stopped at
its limit of 20 s of CPU undecided. A run with ``patience = 10`` gave
the same limit and the same result. The miss stands in ``tb/pending``
as a fault of the check's reach on this design. Control survivor 90
(the statistics unit's ``prefetch_busy`` stuck at 1) also only costs
power (idle 3.241 mW, full load 34.094 mW), and 98, 99 and 107 were
traced the same way without an output difference.
