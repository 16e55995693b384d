.. ------------------------------------------------------------------
.. integration.rst
.. Hand-off views and rules for chip integration
.. ------------------------------------------------------------------

================================================
Sequential Verifier: Chip Integration Datasheet
================================================

1. Design
=========

``sprt_verifier`` is delivered as a flat hard block for IHP SG13G2. It
holds its five SRAMs, its own power grid up to TopMetal1 and eight scan
chains, and it leaves TopMetal2 to the chip. Its function, clocks and
floorplan are given in *Chineridge-SPRT Sequential Verifier: Block
Specification*, called the Block Specification below, and its ports in
*Sequential Verifier: Interface*, section 1.

2. Views
========

2.1 Files
---------

``make handoff`` builds every view from the final layout of release
1.2, the functional ECO of the routed release 1.1 layout (section
13.4), which in turn is the ECO of release 1.0's (section 12), into
``build/handoff/`` and then checks them. The views are listed in
the following table.

=====================  ================================================  ==============================================
View                   File under ``build/handoff/``                     Contents
=====================  ================================================  ==============================================
Layout                 ``gds/sprt_verifier.gds``                         Final GDS with the SRAMs merged
Abstract               ``lef/sprt_verifier.lef``                         Outline, pins, obstructions, antenna data
Timing views           ``lib/sprt_verifier_CORNER.lib``                  Functional mode, one file per corner
Netlist                ``verilog/sprt_verifier.v``                       Final netlist without fill cells
Parasitics             ``spef/sprt_verifier_CORNER.spef``                Extracted wiring, one file per corner
Constraints            ``sdc/func.sdc``, ``sdc/shift.sdc``               The block's constraints by mode, as committed
Constraints on layout  ``sdc/func_160_final.sdc``,                       The same, as read on the final layout, the
                       ``sdc/func_137_final.sdc``,                       functional ones for each grade (section 18)
                       ``sdc/shift_final.sdc``
=====================  ================================================  ==============================================

``func.sdc`` and ``shift.sdc`` take their port reference from the SDC
helper of the sign-off command, so they read only where that command is
installed. The ``_final`` files were written after reading them on the
final layout at the typical corner. They name the reference register of
each port delay and stand alone.

2.2 Corners
-----------

The corners are given in the following table. Each timing view was
written in a session of its own, with that corner alone loaded, from
the functional constraints without their ``set_driving_cell`` line, so
no arc carries the delay of an assumed driver.

===================  ===============  ===============  ======================
Corner               Cells            SRAMs            Wire capacitance
===================  ===============  ===============  ======================
``slow_1p08V_125C``  1.08 V, 125 C    1.08 V, 125 C    1.12 x nominal
``typ_1p20V_25C``    1.20 V, 25 C     1.20 V, 25 C     nominal
``fast_1p32V_m40C``  1.32 V, -40 C    1.32 V, -55 C    0.88 x nominal
===================  ===============  ===============  ======================

The kit's extraction rules hold a single nominal model. The parasitics
are therefore extracted once with those rules, and the slow and fast
files scale the capacitance unit of the SPEF by the factors above,
which is the spread at which the block was signed off. The timing views
cover the functional mode. Scan shift at chip level is timed flat, with
the netlist, the parasitics and ``shift_final.sdc``.

2.3 Checks
----------

Each view is checked once by ``make handoff-check``, which ``make
handoff`` runs at its end. ``make handoff-check-bad`` removes the pin
``smp_valid`` from a copy of the abstract and passes only when the check
fails on that pin alone. The checks are listed in the following table.

==============  ====================================================================================
View            Check
==============  ====================================================================================
Abstract        Read with the kit's technology LEF. Size equal to the DEF's die. Every pin of the
                DEF present, with its direction, use and layers. Supply pins on TopMetal1 only.
                Obstructions over the whole outline on Metal1 to Metal5 and on no other layer.
                Nothing on TopMetal2.
Timing views    Read in OpenSTA. Every signal pin of the DEF present with its direction, and no
                other. ``clk`` and ``ring_clk`` are clock pins.
Netlist         Linked against the kit's typical Liberty with every instance resolved. No fill
                cell. Ports equal to the DEF's signal pins, with their directions.
Layout          No shape on TopMetal2.
==============  ====================================================================================

``make handoff-compare`` compares the new abstract with that of the
release handed over before, ``handoff/sprt_verifier.release.lef``
(section 3.1 gives the two ways). From release 4.0 that file holds
release 3.0's abstract. It is a generated file, written by ``make
handoff`` in the clean checkout of ``f7663c4`` of run 41 from its final
layout, and headed by ``make handoff-reference`` with the commit. Up to
release 3.0 it held release 2.1's abstract, written in a checkout of
``841bf10`` from a copy of run 37's final layout, with
``HANDOFF_DEPENDS`` empty so that no stage of the layout ran again. Its
outline, pins and obstructions equal release 1.2's, and only the
antenna figures differ.

3. Outline and pins
===================

The block is a rectangle of 1972.80 x 1315.44 um (1.5 times as wide as
tall, 2,595,100 um2) with its origin at the south-west corner, from
release 4.0 on (release 3.0: 2091.84 x 1394.82 um, releases 1.0 to
2.1: 2200.32 x 1466.64 um). It has 270 signal pins and the two supply
pins, and the edges below hold in orientation N. The signal pins are
grouped by edge as the following table shows. The span runs from the
first to the last pin centre of the release 3.0 layout. Release 4.0
keeps every pin's edge, layer and order and moves the pins with its
edges (section 17), and the abstract gives every pin's shape.

=====  ===================================================  =========  ===========================
Edge   Ports                                                Layer      Release 3.0 centres (um)
=====  ===================================================  =========  ===========================
West   ``cand_valid``, ``cand_data``, ``cand_ready``        Metal3     y = 167.2 to 221.8
West   ``smp_valid``, ``smp_epoch``, ``smp_data``           Metal3     y = 694.7 to 709.0
East   ``vrd_valid``, ``vrd_data``, ``vrd_ready``           Metal3     y = 797.2 to 851.8
North  ``ring_in_valid``, ``ring_in_data``                  Metal2     x = 70.6 to 116.6
North  ``ring_out_valid``, ``ring_out_data``                Metal2     x = 1975.2 to 2021.3
South  Clocks, resets, ``test_mode`` and scan ports         Metal2     x = 941.3 to 1338.2
=====  ===================================================  =========  ===========================

Signals inside the block use Metal1 to Metal5, which the abstract
obstructs over the whole outline. Chip wiring crosses the block on
TopMetal2 only.

3.1 Pins of a new outline
-------------------------

A release that keeps the outline, as releases 1.1 to 2.1 did, places
every signal pin where the abstract handed over before has it
(``PIN_MODE`` exact), and the flow stops on a die of another size.
``make handoff-compare`` then holds the new abstract to the old one's
outline, pin shapes and obstructions.

A release with a new outline, such as release 3.0 (Block
Specification, section 13.1), keeps every signal pin's name,
direction, layer and edge, and the order of the pins along each edge,
and the positions follow the new edges (``PIN_MODE`` follow) by the
rules below.

* Each macro keeps its distance from the corner, or the middle, of the
  core edge that it is placed from. The halo edges of the macros,
  taken along each block edge, are therefore points whose place on
  the new outline is known, with the core taken to lie in the die as
  before.
* A stretch of edge between two points held to the same corner keeps
  its length, and a stretch between points held to different corners
  shrinks or grows in proportion. The ring pins stay in the north
  corners, the sample pins stay at the middle of the west edge, level
  with ``nf_ram``, the verdict pins stay between ``nf_ram`` and
  ``llr_bank0``, and the clock, reset and scan pins stay in the gap
  between ``rec_bank1`` and ``llr_bank1``.
* Pins less than 2 um apart form a run, which keeps its pitch and
  moves by one shift. A run that lay within one stretch stays within
  it.
* Every pin lies on a routing track across its edge, at least the
  smallest pitch of the old edge from its neighbour.

``make handoff-compare`` then fails if a pin changes its name,
direction, use, layer or edge, or an edge its order. It states the
new outline and each edge's new span, and lists every pin's move in
``build/handoff-release/moved_pins.tsv``. ``make place-abstract``
writes the abstract of the placed layout, so that the pins can be
compared (``HANDOFF_ABSTRACT``) before the layout is finished. ``make
handoff-compare-bad`` swaps ``smp_valid`` and ``smp_epoch`` in a copy
and passes only when the order check alone fails. With the provisional
outline of the Block Specification, section 13.1, the pins moved as
the following table shows (``make handoff-compare`` on the placed
layout's abstract).

=====  ====  =========================  =========================
Edge   Pins  Release 2.1 span (um)      Provisional span (um)
=====  ====  =========================  =========================
West   84    y = 169.26 to 744.66       y = 166.32 to 693.84
East   66    y = 832.86 to 887.46       y = 782.04 to 836.64
South  22    x = 942.24 to 1446.24      x = 941.76 to 1293.12
North  98    x = 70.56 to 2129.76       x = 70.56 to 1976.64
=====  ====  =========================  =========================

4. Supplies
===========

``VDD`` and ``VSS`` are vertical TopMetal1 straps that run the full
height of the block. They are the block's supply pins and the only
shapes on TopMetal1, so the abstract holds them as pins and has no
obstruction on that layer. The straps are given in the following table.

=======  =========  ======  =========  =========  ===================
Pin      Layer      Straps  Width      Pitch      First strap at x
=======  =========  ======  =========  =========  ===================
``VSS``  TopMetal1  58      3.00 um    37.80 um   25.23 um
``VDD``  TopMetal1  57      3.00 um    37.80 um   31.23 um
=======  =========  ======  =========  =========  ===================

The block draws nothing on TopMetal2. The kit's rule TM2.bR (5 um
between TopMetal2 lines where one is wider than 5 um and they run side
by side for more than 50 um) therefore holds trivially inside the block,
and the chip's TopMetal2 over it must meet the rule on its own.

The chip feeds both rails from horizontal TopMetal2 straps laid across
the block, with TopVia2 cuts wherever a strap crosses a TopMetal1 strap
of its own net. Every VDD strap lies 6 um east of a VSS strap, so each
chip strap meets a strap of its net every 37.8 um along the block. The
chip's straps can lie at any height within the outline. A strap wider
than 5 um that runs beside another TopMetal2 line for more than 50 um
must keep 5 um from it, which sets the gap of a VDD and VSS strap pair
and the space to any chip signal on TopMetal2 over the block.

5. Clocks and port budgets
==========================

The clocks are given in the following table.

==============  ============  ================  ================================================
Clock port      Mode          Period            Note
==============  ============  ================  ================================================
``clk``         ``func``      7.30 ns           Compute clock
``ring_clk``    ``func``      50 ns             Ring clock, asynchronous to ``clk``
``clk``         ``shift``     40 ns (25 MHz)    Scan shift. ``clk`` also clocks the ring domain
==============  ============  ================  ================================================

Every port budget is a delay outside the block, counted from the
clock's mean arrival at the block's registers, which is the reference
register named in ``func_160_final.sdc`` and ``func_137_final.sdc``.
An input must be stable at its pin no later than its budget after that
edge. An output leaves its budget of the period to the chip's path
from the pin to its register. Every minimum delay is 0, so chip data
must not change before the edge. The budgets are given by interface in
the following table, and per port in the Interface, section 1. The
periods and budgets of this section are the 137 MHz grade's, and
section 18.1 gives the 160 MHz grade's.

=============================  ============  ===========  ===========
Interface                      Clock         Input (ns)   Output (ns)
=============================  ============  ===========  ===========
Samples (``smp_*``)            ``clk``       2.90
Candidates (``cand_*``)        ``clk``       3.30         3.30
Verdicts (``vrd_*``)           ``clk``       3.65         3.65
Register ring (``ring_*``)     ``ring_clk``  20.0         20.0
Scan (``scan_*``)              ``clk``       0.40 period  0.50 period
Resets                         own clock     0.40 period
=============================  ============  ===========  ===========

The timing views give the clock insertion delay of ``clk`` and
``ring_clk`` at each corner (``min_clock_tree_path`` and
``max_clock_tree_path``), which the chip's clock tree must allow for.

6. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
is released through a synchronizer inside the block. They can be
asserted alone or together and in any order, with the effects given in
the Block Specification, section 9.2. Their minimum lengths are given
in the following table.

================  ===========================  ============================================
Reset             Minimum length               After release
================  ===========================  ============================================
``rst_n``         4 ``clk`` cycles             ``cand_ready`` rises once the noise floors are set
``ring_rst_n``    4 ``ring_clk`` cycles        No ring frame for 4 ``ring_clk`` cycles
================  ===========================  ============================================

7. Test mode and scan
=====================

In test mode the clock mux of the block feeds ``clk`` to the ring
domain, the reset synchronizers are bypassed and the SRAM enables are
held off. Every flop is a scan flop in one of eight chains, shifted on
``clk`` at 25 MHz. The test ports are given in the following table.

=================  ===  =====  ====================================================
Port               Dir  Width  Use
=================  ===  =====  ====================================================
``test_mode``      in   1      High for the whole test, low in operation
``scan_en``        in   1      High while shifting, low for capture and in operation
``scan_in``        in   8      Chain inputs, bit n feeds chain n
``scan_out``       out  8      Chain outputs, bit n ends chain n
=================  ===  =====  ====================================================

In release 4.2 the chains hold four of 1,103 flops and four of 1,102,
so one load takes 1,103 shift cycles (releases 4.0 and 4.1: seven of
1,102 and one of 1,101, release 3.0: 1,293 flops a chain, releases 1.1
to 2.1: seven of 1,495 and one of 1,494). Both resets must be held high while
shifting, because the bypass lets them reach the flops directly. The
SRAMs are not covered by scan. Their BIST inputs are tied off inside
the block.

8. Static IR drop
=================

The specification allows 3% static drop on each rail. In a hierarchy
the drops of the levels add, so that limit is shared between the chip
grid and the block. The block's own drop is measured at its workload
with the supplies fed over every TopMetal1 strap, which is how the chip
must feed them. The chip grid may then take what is left. The
figures are given in the following table.

=======  =========  ==================  ===================
Rail     Limit      Block's own drop    Left to the chip
=======  =========  ==================  ===================
``VDD``  3%         0.030% (0.36 mV)    2.97%
``VSS``  3%         0.030% (0.36 mV)    2.97%
=======  =========  ==================  ===================

These figures come from the sign-off of the release 1.1 layout in run
17, at the power of the ``workload`` run of the testbench (35.1 mW,
typical corner). Release 1.0 gave the same drop.

9. Power
========

Power is measured from testbench activity on the routed netlist with
its extracted parasitics, for the three workloads of the
specification, at the typical corner (1.20 V, 25 C) with the kit's
Liberty. The figures are estimates: the activity comes from a
simulation without cell delays, so glitch power is left out, and the
SRAM figures rest on the internal-power tables of the SRAM models. The
figures of the release 2.0 layout in run 29 are given in the following
table, with release 1.2's (run 20) for comparison.

=====================  ==============  ===========  ==================  ==============  ==============
Workload               Cells and       SRAMs (mW)   Share of full load  Release 1.2     Target
                       SRAMs (mW)                   (standard cells)    (mW, share)
=====================  ==============  ===========  ==================  ==============  ==============
Full load              30.54           0.015        100%                33.99           33.99 mW
Two lanes busy         8.98            0.006        29.4%               11.89, 35.0%    10.50 mW, 40%
Idle                   1.34            0.001        4.4%                4.10, 12.1%     2.40 mW, 15%
=====================  ==============  ===========  ==================  ==============  ==============

In idle the always-running clock of release 2.0 (the trunk, the
always-running registers' own tree, the first-level gates' clock pins
and the group's 70 registers at eight lanes) took 0.70 mW, the
scheduler 0.19 mW and the statistics unit 0.01 mW. An idle lane took
0.007 mW behind its lane gate. Of the 11,959 flops, 11,889 (99.4%)
were clocked through a clock gate (85% at least). At six lanes the
always-running group holds 67 registers and 28 gates (Block
Specification, section 9.4).

The sign-off's own power check measured 31.17 mW in total on the
``workload`` run (mode ``func``, typical corner), of which 6.23 mW in
the clock network and 0.01 mW in the SRAMs (35.06, 9.00 and 0.02 mW
in release 1.2).

10. Integration rules
=====================

The chip must observe the following rules.

* Every port is connected to chip logic and none is tied off, so that
  the scan ports stay reachable. ``test_mode`` and ``scan_en`` come
  from the chip's test control and are held low in operation.
* TopMetal2 belongs to the chip. The block uses nothing above
  TopMetal1.
* ``VDD`` and ``VSS`` are fed from the chip grid on TopMetal2 down to
  every TopMetal1 strap, which is the feed that the block's IR drop
  assumes.
* The block is timed with its timing views at each corner, or flat
  with the netlist, the parasitics of each corner and the ``_final``
  constraints of each mode.

11. Limits of the hand-off
==========================

The following was not checked, or rests on estimates.

* Power is a typical-corner estimate from activity without cell
  delays. Glitch power is left out, and the SRAM power comes from the
  internal-power tables of the kit's SRAM models.
* The SRAMs are black boxes to LVS and to scan. Their BIST is tied off
  and not tested.
* The slow and fast parasitics scale the nominal extraction by 1.12
  and 0.88, since the kit's extraction rules hold one model.
* The timing views cover the functional mode only. Scan shift is
  timed flat at chip level.
* The IR drop is the block's own, with every TopMetal1 strap fed as an
  ideal supply. The drop of the chip's TopMetal2 grid comes on top.
* The ECO netlist of release 1.1 is proved equal to the synthesized
  netlist of the patched RTL. Against the RTL itself, 99 of 37,146
  compare points (registers behind the statistics unit's multipliers,
  which the ECO did not touch) rest on 20,000 random cycles.
* No metal density fill was inserted; the rows hold filler cells
  only. Any fill that the chip adds over the block must stay off
  Metal1 to TopMetal1 inside the outline, and fill on TopMetal2 must
  keep TM2.bR against the chip's straps.

12. Release 1.1
===============

Release 1.1 corrects the block where an epoch marker cuts an epoch
between cycle 40 and cycle 800. In release 1.0 a marker during the
selection's first pass left the round-robin pointer where it was, so
the next selection took the same candidates again, and a cut after the
first context had completed started the next epoch with the lanes
whose contexts happened to be complete. The outcome of a marker in
every cycle is now given in the Block Specification, section 6.6, and
the host's obligations around it in the interface specification,
section 3 (row 25 keeps offers clear of a delayed snapshot).

The change was made as a functional ECO of the routed release 1.0
layout: 541 cells were added, 398 removed, none moved or resized, and
1,282 nets were routed again (run 17). The outline, the pins and the place of
every other cell are unchanged, which the sign-off's frozen check
holds. The masks are given in the following table.

================================  =====================================================
Masks                             State in release 1.1
================================  =====================================================
Base layers (Activ to Cont)       Changed where cells were added or removed
Metal1 to Metal5, Via1 to Via4    Changed along the rerouted nets
TopVia1, TopMetal1                Unchanged (grid straps and supply pins)
TopMetal2                         Nothing drawn, as before
================================  =====================================================

The chip must take the GDS, the netlist, the parasitics and the timing
views again. The abstract has the same outline, pins, obstructions and
antenna figures as release 1.0's (``make handoff-compare`` in run 17), so the
chip's floorplan and routing are unaffected. The constraints are
unchanged. The two registers that the ECO adds are scan flops in
chains 5 and 6, which now hold 1,495 flops each, and the longest chain
is still 1,495 flops. Power rose by less than 0.1 mW in each workload
(section 9).


13. Release 1.2
===============

Release 1.2 removes the timing rules that release 1.1 put on the host
and the stream source. The acquisition engine may offer a candidate in
any cycle, also into a full pool, and the firmware may write any
register at any time. The interface specification, section 3.2, gives
the outcome of each request, and the following tables summarize it for
the designers of the chip's firmware and acquisition engine.

13.1 Candidate link
-------------------

The link is an ordinary valid and ready handshake, and every outcome
on it is fixed to the cycle. The main figures are given in the
following table.

==========================================  ==========================================================
Event                                       Outcome
==========================================  ==========================================================
Offer with a free slot                      Taken when ``cand_ready`` is high, at most one every five
                                            cycles
Offer into a full pool                      ``cand_ready`` stays low, and the offer is taken four
                                            cycles after the first slot is freed
Offer near a selection                      Joins the selection if the candidate is active in the cycle
                                            before the snapshot, one to ``LANES`` + 1 cycles after the
                                            transfer, and the next one otherwise
Offer during a noise-floor initialization   ``cand_ready`` is low until the cycle after its end
Offer after a compute reset                 ``cand_ready`` is low until the initialization that follows
                                            the reset has ended, about 290 cycles
==========================================  ==========================================================

13.2 Register writes
--------------------

A ring write reaches the compute side 22 to 30 ``clk`` cycles after
its frame in the testbench's clocking, and at any phase within the
window of the interface specification, section 3.1. The firmware
therefore cannot place a write exactly against the stream, and the
block takes it at one of two points, as the following table lists.

=========================================  ===========================================================
Write                                      Outcome
=========================================  ===========================================================
Configuration near a marker                Applies from that marker or from the next one
``RESTART`` near a marker                  That marker or the next one starts epoch 0
``HALT`` near cycle 40 of an epoch         The selection of that epoch runs or is skipped
``NF_INIT``                                Runs once the block is quiet. A selection due before its
                                           end is skipped, and offers wait for it
Indirect write                             Accepted under ``HALT`` in a quiet block, refused otherwise.
                                           A write sent once ``STATUS`` shows ``HALTED`` and ``IDLE``
                                           is accepted
``MEM_COMMAND`` as ``BUSY`` clears         Answered with an error response, or starts an access
=========================================  ===========================================================

Firmware that needs a write in force for a given epoch writes it in
the epoch before, and firmware that needs an indirect write reads
``MEM_STATUS`` after it and repeats a refused one. An indirect write
that a compute reset meets can be done and still read ``REFUSED``
(interface specification, section 3.2, row 31), so a repeated write of
the same word is harmless and needs no other check.

13.3 Remaining obligation
-------------------------

One obligation remains. No candidate may be active when the 16-bit
epoch count E wraps from 65,535 to 0, because the code phase is formed
from E and a service after the wrap runs at the phase of epoch 0. At
1 kHz Doppler that is 42.5 chips from the true phase. Firmware that
replays a snapshot for longer than 65,536 epochs writes
``COMMAND.RESTART`` with each replay.

13.4 Hand-off
-------------

The release 1.2 RTL change is a functional ECO of the routed release
1.1 layout: the figures are recorded with the runs (section 12 gives
the same measures for release 1.1). The outline, the pins and the
place of every other cell are unchanged, and the abstract is held to
release 1.1's (``make handoff-compare``), so the chip's floorplan and
routing are unaffected. The chip must take the GDS, the netlist, the
parasitics and the timing views again. The constraints and the scan
chains are unchanged, since the ECO adds no register.

14. Release 2.0
===============

Release 2.0 is a respin of release 1.2 for idle and two-lane power.
Function, interface, registers, outline and pin positions are those of
release 1.2, so the chip takes release 2.0 in its place. Every register
of ``clk`` outside a small always-running group (the sample port and
broadcast, the epoch timer, the candidate link and the compute side of
the ring crossings) is now behind two levels of clock gates, and each
SRAM's clock stops between accesses (specification, section 9.4).

14.1 Power
----------

Power against release 1.2 is given in the following table (typical
corner, cells and SRAMs together, estimates as in section 9).

=====================  ============  ============  ============  ==========
Workload               Release 1.2   Release 2.0   Change        Target
=====================  ============  ============  ============  ==========
Idle                   4.10 mW       1.34 mW       -67%          2.40 mW
Two lanes busy         11.89 mW      8.98 mW       -24%          10.50 mW
Full load              33.99 mW      30.54 mW      -10%          33.99 mW
=====================  ============  ============  ============  ==========

14.2 What changes for the chip
------------------------------

The abstract keeps release 1.2's outline, pins and obstructions
(``make handoff-compare``), since every signal pin is placed where
release 1.2's abstract has it, so the chip's floorplan and routing to
the block are unaffected. The block was laid out again from synthesis,
so the wiring behind the pins changed, and the antenna figures of 269
pins differ from release 1.2's. The chip must therefore take every
view again: GDS, LEF, netlist, parasitics, timing views and the
``_final`` constraints. The constraints themselves are unchanged. The
following also changed.

* The mean clock arrival of ``clk`` at the registers is about 0.42 ns
  later at the slow corner (2.73 against 2.31 ns) and 0.11 ns later at
  the fast corner, because every unit now sits below the gate levels.
  The chip's clock tree must use the new timing views' figures.
* The scan chains keep their number and lengths (seven of 1,495 flops
  and one of 1,494), but their order follows the new placement, so
  test patterns must be generated again from the new netlist.
* The block's own power check now also holds the three workloads to
  the targets above.

15. Release 2.1
===============

Release 2.1 keeps release 2.0's function, interface, register values,
outline and pin positions, so the chip takes it in place of release
2.0. Its base layers were laid out again to hold spare cells and a
metal-programmable revision, so that the next fix needs the metal
masks alone (specification, sections 11.1 and 17).

15.1 Spare cells
----------------

The block holds 105 clusters of 14 cells, 1,470 in all, on a grid of
14 columns by 9 rows at a pitch of 162.0 um (west to east) and 160.5
um (south to north), whose first point lies at 47.0, 92.0 um from the
die's south-west corner; the 21 points inside a macro or its halo hold
none. Each cluster is named ``spare_cCC_rRR`` after its column and row
and holds the following cells, whose instance names end in the kind:

==========  ====================  =====
Kind        Cell                  Count
==========  ====================  =====
flop        ``sg13g2_dfrbpq_1``   1
inv0, inv1  ``sg13g2_inv_1``      2
nand2_0/1   ``sg13g2_nand2_1``    2
nor2        ``sg13g2_nor2_1``     1
aoi21       ``sg13g2_a21oi_1``    1
oai21       ``sg13g2_o21ai_1``    1
mux2        ``sg13g2_mux2_1``     1
xor2        ``sg13g2_xor2_1``     1
buf         ``sg13g2_buf_2``      1
tielo0/1    ``sg13g2_tielo``      2
tiehi       ``sg13g2_tiehi``      1
==========  ====================  =====

``handoff/spare_clusters.tsv`` lists every cluster of the release
layout with its grid point, its measured centre and its cells by kind,
as the spare check wrote it. Every input of an unused spare sits on one
of its cluster's tie nets (``spare_cCC_rRR_lo0``, ``_lo1`` and
``_hi``), and its outputs are open. The spare flop's clock, data and
reset pins are tied low, so it loads no clock tree and is in no scan
chain. The spares' leakage is in the power figures below, and the
gated-flop share counts the 105 spare flops as flops without a gate.

A metal-only change uses a spare in three steps: its inputs are broken
from the tie nets, they and its output are joined to the nets of the
change, and only the touched nets are routed again. ``make eco-metal
ECO_METAL_CHANGES=LIST`` does this on the routed database from a list
of ``disconnect``, ``connect`` and ``move_loads`` lines, refuses any
cell that is neither a spare, a revision cell nor a load of one, and
fails if any cell, master, place or orientation differs from the
start. Its sign-off configuration, ``signoff/sprt_verifier_metal.toml``,
holds placement, base layers, pins, outline and clock tree to the
start layout and proves the new layout equal to the RTL with the new
revision (the rehearsal's record in ``runs/metal_eco_rehearsal.rst``).

15.2 Revision
-------------

``ID[7:0]`` is the block's revision (*Sequential Verifier: Interface*, section 2.3). Each bit
is driven by its own tie cell, ``u_ring.u_registers.u_revision.g_bit[B]``,
with a tie of the other level, ``revision_alt_B``, beside it in the
same row; a bit changes by moving its load from one to the other, or
by taking it through a spare inverter. The values carried are given in
the following table.

==============================  ========  ========================================
Release                         ID[7:0]   Built from
==============================  ========  ========================================
1.0, 1.1, 1.2 and 2.0           0x01      A constant of the logic
2.1                             0x01      Tie cells, one a bit
Metal revisions of 2.1          as set    The change list of the revision
==============================  ========  ========================================

The rehearsal of a change to 0x02 was made on a copy of the release
2.1 database and is a record, not a release.

15.3 Power and timing
---------------------

Power against release 2.0 is given in the following table (typical
corner, cells and SRAMs together, estimates as in section 9, run 37).

=====================  ============  ============  ==========
Workload               Release 2.0   Release 2.1   Target
=====================  ============  ============  ==========
Idle                   1.335 mW      1.307 mW      1.36 mW
Two lanes busy         8.984 mW      8.679 mW      9.16 mW
Full load              30.539 mW     29.832 mW     31.15 mW
=====================  ============  ============  ==========

Setup at the slow corner is +0.830 ns and the worst hold +0.021 ns (scan
shift, fast corner); every mode and corner meets both.

15.4 What changes for the chip
------------------------------

The abstract keeps release 1.2's outline, pins and obstructions
(``make handoff-compare``), so the chip's floorplan and routing to the
block are unaffected; the antenna figures of 270 pins differ. The
block was laid out again from synthesis, so the chip must take every
view again: GDS, LEF, netlist, parasitics, timing views and the
``_final`` constraints. The constraints themselves are unchanged. The
following also changed.

* The scan chains keep their number and lengths (seven of 1,495 flops
  and one of 1,494), but each is now stitched by clock group, so test
  patterns must be generated again from the new netlist.
* The mean clock arrival of ``clk`` at the registers, as the sign-off
  gives it, is 2.76 ns at the
  slow corner (2.73 ns in release 2.0). The chip's clock tree must use
  the new timing views' figures.
* The netlist holds 1,470 spare cells and eight other-level revision
  ties with open outputs. They switch never and load nothing, and the
  spare flops' clock pins are tied low.


16. Release 3.0
===============

Release 3.0 keeps release 2.1's function, cycles, interface and
register values, and recovers area in the scheduler, the statistics
unit and the lanes (specification, section 18): 47,402 cells after
synthesis against 56,895. Its outline is derived again from the new
netlist at 52%, so it is a derivative for the chip and not a drop-in
for release 2.1. Release 3.0's ``ID`` reads 0x5350_0801, as release
2.1's does, since its register values are release 2.1's, so software
cannot tell release 3.0 from 2.1. Release 4.0 reads 0x5350_0601
(section 17).

16.1 Outline and pins
---------------------

The die is 2091.84 x 1394.82 um (2,917,740 um2, 9.6% less than release
2.1's), with the core at the same offsets (section 3). Every signal pin
keeps its name, direction, layer and edge, and the order along each
edge, and the pins move with the edges by the rules of section 3.1.
``make handoff-compare`` against release 2.1's abstract shows this and
lists each pin's move, as the following table summarizes.

=====  ====  ==========================  ==========================  ================
Edge   Pins  Release 2.1 span (um)       Release 3.0 span (um)       Moves (um)
=====  ====  ==========================  ==========================  ================
West   84    y = 169.26 to 744.66        y = 167.16 to 708.96        -35.70 to -2.10
East   66    y = 832.86 to 887.46        y = 797.16 to 851.76        -35.70
South  22    x = 942.24 to 1446.24       x = 941.28 to 1338.24       -108.00 to -0.96
North  98    x = 70.56 to 2129.76        x = 70.56 to 2021.28        -108.48 to 0
=====  ====  ==========================  ==========================  ================

The ring input pins keep their places at the north-west corner, and
the ring output pins move with the north-east corner.

16.2 What changes for the chip
------------------------------

The chip must take every view again (GDS, LEF, netlist, parasitics,
timing views and the ``_final`` constraints) and must place and route
to the new footprint and pin positions. The constraints themselves are
unchanged. The following also changed.

* The scan chains keep their number, and in release 3.0 each holds
  1,293 flops (release 2.1: seven of 1,495 and one of 1,494), so test
  patterns must be generated again from the new netlist.
* Release 3.0's spare grid has 14 columns by 9 rows at a pitch of
  153.72 um (west to east) and 151.67 um (south to north), whose first
  point lies at 46.72, 90.73 um; 105 clusters of the same 14 cells,
  1,470 in all.
  ``handoff/spare_clusters.tsv`` lists them.
* Each other-level revision tie drives a net of its own without a load
  (``revision_alt_B_output``), so that it appears in the netlist's
  connectivity.
* The mean clock arrival of ``clk`` at the registers, as the sign-off
  gives it, is 2.68 ns at the slow corner (2.76 ns in release 2.1).


17. Release 4.0
===============

Release 4.0 is release 3.0's RTL with six lanes in place of eight
(specification, section 19). Each lane, the statistics unit, the
scheduler, the register ring and the ports keep release 3.0's
function, and the outline is derived again from the 6-lane netlist at
52%. It is a derivative for the chip and not a drop-in for release
3.0.

17.1 Throughput and registers
-----------------------------

The block completes six candidate-epochs every 1,023 cycles instead of
eight, so the acquisition side must offer candidates at that rate.
``ID`` reads 0x5350_0601, since its bits 15 to 8 give the lane count
(*Sequential Verifier: Interface*, section 2.2), and the revision stays
0x01. The running-lane count of ``STATUS`` is at most 6, and with
``vrd_ready`` high the first verdict of an epoch leaves at most 18
cycles after the epoch's last group. The other register values and
the words of the candidate and verdict links are release 3.0's.

17.2 Outline and pins
---------------------

The die is 1,972.80 x 1,315.44 um (2,595,100 um2, 11.1% less than
release 3.0's), with the core at the same offsets (section 3). Every
signal pin keeps its name, direction, layer and edge, and the order
along each edge, and the pins move with the new edges by the rules of
section 3.1, now against release 3.0's abstract (section 2.3).
``make handoff-compare`` in run 45 passed 7 of 7 and moved the
pins as the following table gives, positions along the edge in um.

=====  ====  ===================  ===================  =========================
Edge   Pins  Release 3.0          Release 4.0          Moves
=====  ====  ===================  ===================  =========================
West   84    167.16 to 708.96     165.06 to 669.48     84, by -39.48 to -2.10
East   66    797.16 to 851.76     757.26 to 811.86     66, by -39.90
South  22    941.28 to 1,338.24   941.28 to 1,219.20   16, by up to -119.04
North  98    70.56 to 2,021.28    70.56 to 1,902.24    49, by up to -119.04
=====  ====  ===================  ===================  =========================

Every move of every pin is listed by the comparison in
``build/handoff-release/moved_pins.tsv``.

17.3 What changes for the chip
------------------------------

The chip must take every view again (GDS, LEF, netlist, parasitics,
timing views and the ``_final`` constraints) and must place and route
to the new footprint and pin positions. The constraints themselves are
unchanged. The following also changed.

* The scan chains keep their number and hold seven of 1,102 flops and
  one of 1,101, so test patterns must be generated again from the new
  netlist.
* The spare grid has 13 columns by 9 rows at a pitch of 156.61 um
  (west to east) and 141.75 um (south to north), whose first point
  lies at 46.72, 90.73 um. It holds 96 clusters of the same 14 cells,
  1,344 in all.
* The mean clock arrival of ``clk`` at the registers is 2.557 ns at the
  slow corner in run 45 (2.683 ns in release 3.0's run 41). The chip's
  clock tree must use the new timing views' figures.

18. Release 4.1
===============

Release 4.1 is the block's 160 MHz speed grade (specification, section
20). It is one layout of release 4.0's function on release 4.0's
footprint, signed off at 160 MHz and at 137 MHz, so that the chip can
take either grade in the same place. The function, the register values
(``ID`` 0x5350_0601, revision 0x01) and the words of the candidate and
verdict links are release 4.0's.

18.1 Clocks, constraints and throughput
---------------------------------------

The chip chooses the grade by the period of ``clk``. Each grade has
its own functional constraints, and the scan shift constraints are
common. The files are given in the following table.

=========  ============  ===================================  ===================================
Grade      ``clk``       Constraints as committed             Constraints on the final layout
=========  ============  ===================================  ===================================
160 MHz    6.25 ns       ``func.sdc`` with ``GRADE`` 160      ``sdc/func_160_final.sdc``
137 MHz    7.30 ns       ``func.sdc`` with ``GRADE`` 137      ``sdc/func_137_final.sdc``
Both       40 ns shift   ``shift.sdc``                        ``sdc/shift_final.sdc``
=========  ============  ===================================  ===================================

``func.sdc`` reads ``GRADE`` from a Tcl variable of that name, or else
from the environment, and stops without one. The port budgets keep
their shares of the period, so at 160 MHz samples have 2.483 ns,
candidates 2.826 ns and verdicts 3.125 ns outside the block, counted
from the mean clock arrival as in section 5. The ring clock stays at
50 ns with 20 ns ring port budgets, and the crossings are bounded to
one compute period. The block completes six candidate-epochs every
1,023 cycles at either grade: 938,416 candidate-epochs per second at
160 MHz and 803,519 at 137 MHz. The first verdict of an epoch leaves
at most 18 cycles after its last group, 112.5 ns at 160 MHz and 131.4
ns at 137 MHz.

18.2 What changes for the chip
------------------------------

The die, every pin position and the outline are release 4.0's, and
``make handoff-compare`` holds the new abstract to release 4.0's in
the outline, the pin names and every pin's direction, use, layer and
shapes, and the obstructions (5 of 5 in run 62). The pins' antenna
figures differ, since the nets behind them are new. The chip
does not move the block or its pins, but must take every other view
again: GDS, LEF, netlist, parasitics, timing views and the ``_final``
constraints, since the cells, the clock tree and the scan chains
differ. The following also changed.

* The timing views were written with the 160 MHz constraints. Their
  arcs hold at either period; the chip times the block at its own
  ``clk`` period.
* The scan chains keep their number and length (seven of 1,102 flops
  and one of 1,101), and every chain ends on a flop with a reset, so
  that each ``scan_out`` is known after reset. Test patterns must be
  generated again from the new netlist.
* The spare grid and its clusters keep release 4.0's places and names.
  The metal change list for revision 0x02 now takes bit 1 through the
  spare inverter ``spare_c07_r07_inv0``.

19. Release 4.2
===============

Release 4.2 is release 4.1 with the settle time of the clock crossings
after a compute reset (Block Specification, section 9.2), on the same
footprint and at the same two grades. The function seen by the host
changes in two outcomes only, both after a compute reset (interface
specification, sections 2.2 and 3.2):

* an indirect access is taken in cycle 28 at the earliest, where it
  was cycle 6, so an access that meets a compute reset ends about 22
  cycles later than in release 4.1;
* the status registers keep the last snapshot taken before the reset
  until the first snapshot after it, whose word the compute side takes
  in cycle 27 at the earliest.

Register values (``ID`` 0x5350_0601, revision 0x01), the words of the
candidate and verdict links, the die, the outline and every pin are
release 4.1's, and ``make handoff-compare`` holds the new abstract to
release 4.0's as before. The netlist, the placement, the clock tree and
the scan chains are new, so the chip takes every view again except the
block's place and pins, as for release 4.1 (section 18.2). The scan
chains hold four of 1,103 flops and four of 1,102 (8,820 flops in all,
five more than release 4.1), so test patterns must be generated again. The metal
change list for revision 0x02 now takes bit 1 through the spare
inverter ``spare_c06_r06_inv0``, the nearest to the bit's load in the
new layout.

Release 4.2's views are replaced by release 4.3's (section 20).

20. Release 4.3
===============

Release 4.3 is release 4.2's RTL on a new layout (Block
Specification, section 22): the flow's hold repair after the clock
tree no longer sizes the paths from the sample, candidate and
``vrd_ready`` inputs, which the repair on the global routes takes
alone. The function, the register values (``ID`` 0x5350_0601, revision
0x01), the words of the candidate and verdict links, the die, the
outline and every pin are release 4.2's, and ``make handoff-compare``
holds the new abstract to release 4.0's (5 of 5 in run 71). The netlist
after synthesis is release 4.2's; the clock tree, the repairs and the
routes are new, so the chip takes every view again except the block's
place and pins, as for release 4.1 (section 18.2). The scan chains
keep release 4.2's number and length (four of 1,103 flops and four of
1,102); test patterns are generated from the new netlist, whose repair
cells differ. The metal change list for
revision 0x02 still takes bit 1 through ``spare_c06_r06_inv0``, which
stays the nearest spare inverter to the bit's load (127.4 um in
run 71's layout).

Every power target is met at 160 MHz (idle 1.291 mW against 1.341 mW,
run 71).
