.. ------------------------------------------------------------------
.. README.rst
.. Functional ECOs of releases 1.1 and 1.2
.. ------------------------------------------------------------------

==================================
Sequential Verifier: ECOs 1.1, 1.2
==================================

1. Changes
==========

Release 1.1 corrects the RTL of release 1.0 where an epoch marker cuts
an epoch between cycle 40 and cycle 800 (Block Specification, section
6.6). A cut during the first pass of the selection now lets the search
run on, so that the round-robin pointer moves, and a cut before cycle
800 starts the next epoch with no services.

Release 1.2 gives the outcome of every host request at any cycle
(Block Specification, sections 6.1.1 to 6.1.6, and Interface, section
3). Its model follows the intake to the cycle and the ring crossings as
races with listed outcomes, and its testbench follows the outcome that
the block takes. It corrects one RTL fault: ``STATUS.IDLE`` now shows
the quiet condition under which an indirect write is accepted, so that
a host that writes once it sees ``HALTED`` and ``IDLE`` gets its write.

The frozen design's RTL, tests and layout scripts are left as they
are, so that ``make`` still builds the routed database of release 1.0.
Each change is made on the routed database of the release before it,
and release 1.1's patch and layout stay as they were signed off.

2. Files
========

The folder holds the inputs of the two ECOs, as the following table
shows.

=======================  ==========================================================================
File                     Contents
=======================  ==========================================================================
``release_1_1.patch``    Release 1.1: changes to the RTL, the reference model, the testbench, the
                         cases' scripts and their notes, and the bench runs of ``design.json``
``cones.txt``            Registers and clock gate enables whose next state release 1.1 changes, by
                         instance name in the patched netlist and pin
``release_1_2.patch``    Release 1.2, applied after release 1.1's: the same kinds of change
``cones_1_2.txt``        The register whose next state release 1.2 changes
=======================  ==========================================================================

3. Steps
========

``make eco`` builds release 1.1 and ``make eco2`` release 1.2, each
with the steps below (targets ``eco-*`` and ``eco2-*``). Each step runs
again only when the content of its inputs changes.

===================  ======================================================================================
Target               Step
===================  ======================================================================================
``eco-source``       Copies the design to ``build/eco/src`` (``build/eco2/src``), applies the patches and
                     generates the cases
``eco-synth``        Synthesizes the patched RTL with the release's script and settings
``eco-layout``       Takes the fan-in cone of every line of the cone list and of every new register or
                     clock gate from the patched netlist into the routed database of the release before,
                     removes the gates left without load, places the new cells with every start cell
                     locked, repairs the touched paths, routes the changed nets again and fills
                     (``flow/eco.tcl``)
``eco-finish``       Final report, DEF, netlist and parasitics of the ECO layout
``eco-gds``          GDS, and the layers whose shapes changed against the database of the release before
===================  ======================================================================================

``make eco-frozen`` and ``make eco2-frozen`` write the list of removed
cells into the frozen table of each ECO's sign-off configuration.
``make eco-bench-release`` runs release 1.1's bench and cases on the
release 1.0 RTL, and ``make eco2-bench-release`` runs release 1.2's on
the release 1.1 RTL, which shows the runs that each change corrects.
