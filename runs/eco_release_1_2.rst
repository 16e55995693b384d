.. ------------------------------------------------------------------
.. eco_release_1_2.rst
.. Runs 19 and 20: host requests at any cycle and the ECO of release 1.2
.. ------------------------------------------------------------------

=====================================================
Runs 19 and 20: Functional ECO of Release 1.2
=====================================================

1. Cause
========

Release 1.2 gives the outcome of every host request at any cycle. The
model now follows the candidate link, the pool's search, the ports of
the record and LLR banks, the selection and the slot releases cycle by
cycle, and the bench compares the transfer cycle of every offer. Each
ring write takes effect at an arrival inside the window of the
interface specification, section 3.1. Where a decision of the block
depends on whether an arrival has happened by some cycle, the model
runs both ways and writes each distinct outcome as a variant of the
case, and the bench keeps the variants that agree with everything seen
at the ports. A compute reset can fall inside a case, and the stream
can start at the release of a compute reset.

Fifty new cases reach what the old obligations kept out: offers at
random cycles through every window of the old rows 1, 2, 10 and 25,
offers held on a full pool through many frees, ring writes in each
ring cycle of the windows of the old rows 4, 5 and 9 to 14, queued
configuration writes, indirect accesses near BUSY and under a changing
HALT, markers in each of the first six cycles after a compute reset,
and compute resets in an idle block with verdicts waiting and after a
RESTART. A reading of the specification and the interface alone found
19 more points (review record, R6-1 to R6-19), each with its case or
marked not covered.

Run 19 is the release 1.2 bench and cases on the release 1.1 RTL
(``make eco2-bench-release``, commit ``a69a952``). Eleven of the twelve
runs passed, every new case with its transfer cycles among them. The
``ring`` run failed in its last directed scene:

::

    FAIL ring: BENCH FAIL: ring: scene 3: memory write refused after STATUS read 00100006
         (cycles after the marker: HALT frame 22, STATUS answer 99, MEM_COMMAND answer 113)

The scene sets HALT with a frame swept across cycle 40 of eight
epochs, polls STATUS and writes MEM_COMMAND as soon as a read shows
``HALTED`` and ``IDLE``. In scenes 0 to 2 HALT was in force before the
selection and the writes were accepted. In scene 3 the selection ran,
as the following trace of that epoch shows.

=====================  ===================================================================
Cycle after marker     Event on the release 1.1 RTL
=====================  ===================================================================
41                     The selection and the loading start
44                     HALT takes effect
65                     The status snapshot is taken with ``HALTED`` = 1 and ``IDLE`` = 1
71                     ``IDLE`` falls as the first lane is loaded
120                    The indirect write reaches the compute side and is refused
=====================  ===================================================================

``STATUS.IDLE`` was formed from the lanes and the held results alone,
while an indirect write is accepted only when no selection or loading
runs either. The host could not see the difference.

2. Fix
======

The RTL change is one statement in ``dwell_scheduler``: ``IDLE`` is
the quiet condition, and the initialization and the write gate use the
same signal as before. The model clears ``IDLE`` while a selection or
the loading runs, also for a selection that takes nothing. No other
case changed its outcome. The patch (``eco/release_1_2.patch``) also
carries the model, the testbench and the case scripts.

The ECO (``make eco2``) synthesized the patched RTL and took into the
routed database of release 1.1 the fan-in cone of the IDLE bit of the
status snapshot (one line of ``eco/cones_1_2.txt``, 33 cells in the
patched netlist). Two gates of release 1.1 were left without load and
were removed. The new cells were placed with every start cell locked,
the touched paths were repaired with the start cells held, and 78 nets
were routed again.

3. ECO layout
=============

The sizes of the change are given in the following table, as the
frozen check of the ECO's sign-off configuration counts them.

=====================  ========  ========
Figure                 Run 20    Goal
=====================  ========  ========
Cells added            31        60
Cells removed          2         40
Cells resized          0         0
Cells moved            0         0
Nets rerouted          78        200
=====================  ========  ========

Base layers, Metal1 to Metal5 and Via1 to Via4 changed along the new
cells and the rerouted nets (``eco_layers.rpt``: 286 Metal2 shapes
removed and 622 added, the most of any layer). TopVia1 and TopMetal1
are unchanged, and nothing is drawn on TopMetal2. The ECO stage took
23 s. The new cells lie near the middle of the core, as
``eco2_cells.png`` shows.

4. Sign-off
===========

Run 20 is ``make signoff`` from a clean checkout of commit ``f861381``
(141 minutes). It rebuilt the layouts of releases 1.0 and 1.1 from
synthesis, built the ECO of release 1.2 to the same DEF as the one
above, and signed off the three configurations, as the following
table shows. The excerpt is ``excerpts/signoff_run20.txt``.

=====================================  ===================  ===============================================
Configuration                          Verdict              Checks
=====================================  ===================  ===============================================
``sprt_verifier`` (release 1.0)        SIGNOFF PASS         29 passed
``sprt_verifier-eco`` (release 1.1)    SIGNOFF PASS         30 passed, the frozen check among them
``sprt_verifier-eco2`` (release 1.2)   SIGNOFF PASS         30 passed, the frozen check against release
                                                            1.1 and the kit's extra DRC rules among them
=====================================  ===================  ===============================================

The timing of the release 1.2 layout is given in the following table,
in ns, with WNS and TNS 0 everywhere. Release 1.1's worst setup path,
``search_slot[1]`` to ``pointer[8]``, moved by 3 ps.

=====  ============  ============  ============  ============
Mode   Corner        Setup         Hold          Release 1.1
                                                 setup, hold
=====  ============  ============  ============  ============
func   slow          +0.269        +0.265        +0.272, +0.266
func   typical       +1.852        +0.150        +1.852, +0.151
func   fast          +2.410        +0.073        +2.411, +0.073
shift  slow          +15.754       +0.254        +15.757, +0.254
shift  typical       +18.657       +0.144        +18.653, +0.144
shift  fast          +19.073       +0.069        +19.071, +0.069
=====  ============  ============  ============  ============

Clock slew was 105.5 ps, IR drop 0.030 %, and DRC, LVS, antenna and
routing were clean. The patched RTL of release 1.2 reached 99.9 % of
lines and 99.0 % of branches, and the bench caught 26 of 30 mutants
(one more proved equivalent) and 17 of 20 control mutants. The
survivors are the six of release 1.1 that were judged invisible at the
ports (a second SHIFT limit, two lost resets, the marker-cycle limit,
a lane's result flag and the sample port's clock enable) and
``!cut_pass`` in lane 3's choice. Release 1.1's survivor ``!selecting``
in the quiet condition, whose signal the RTL change touches, is not
among the mutants drawn for release 1.2. The ECO netlist was proved equal
to the synthesized patched netlist, and against the patched RTL 99 of
37,146 compare points rest on 20,000 random cycles, as in release 1.1.

Every project check passed on the release 1.2 layout: the floorplan
check (45 of 45), scan shift with eight chains of 1,495 flops and one
of 1,494, four-state reset, TopMetal2, the clock report, 97.5 % of
flops behind clock gates, the hand-off views (21 and 3 checks) and
their abstract against release 1.1's (5 of 5), and the power
workloads: 4.095 mW idle, 11.886 mW with two lanes and 33.986 mW at
full load, 12.1 % and 35.0 %, as in release 1.1.

Run 21 is the release sign-off of the same layout in the same checkout
(``signoff run signoff/sprt_verifier_eco2.toml --release``, excerpt
``excerpts/signoff_release_1_2.txt``). It passed 31 checks, the record
check against run 20's figures among them. It left out the kit's extra
DRC rules, which a release of over 10,000 cells does not run and which
had passed in run 20, and it did not check density.

5. Not run or not covered
=========================

The cases that the review record marks as not covered stay so: a wrap
of the epoch count with candidates active (the one obligation),
compute resets shorter than 8 cycles, an indirect write that a compute
reset meets, and a status read soon after a ring reset inside a case.
The model's crossing windows include the late synchronizer edge, which
the simulation never produces, so some listed outcomes were never
taken by the block in the bench.
