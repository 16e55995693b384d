.. ------------------------------------------------------------------
.. README.rst
.. Functional ECO of release 1.1
.. ------------------------------------------------------------------

=============================
Sequential Verifier: ECO 1.1
=============================

1. Change
=========

Release 1.1 corrects the RTL of release 1.0 where an epoch marker cuts
an epoch between cycle 40 and cycle 800 (Block Specification, section
6.6). A cut during the first pass of the selection now lets the search
run on, so that the round-robin pointer moves, and a cut before cycle
800 starts the next epoch with no services. The frozen design's RTL,
tests and layout scripts are left as they are, so that ``make`` still
builds the routed database of release 1.0, and the change is made on
that database.

2. Files
========

The folder holds the two inputs of the ECO, as the following table
shows.

=====================  ==========================================================================
File                   Contents
=====================  ==========================================================================
``release_1_1.patch``  Changes to the RTL, the reference model, the testbench, the cases' scripts
                       and their notes, and the bench runs of ``design.json``
``cones.txt``          Registers and clock gate enables whose next state the patch changes, by
                       instance name in the patched netlist and pin
=====================  ==========================================================================

3. Steps
========

``make eco`` runs the steps below, each again only when the content of
its inputs changes.

===================  ======================================================================================
Target               Step
===================  ======================================================================================
``eco-source``       Copies the design to ``build/eco/src``, applies the patch and generates its cases
``eco-synth``        Synthesizes the patched RTL with the release's script and settings
``eco-layout``       Takes the fan-in cone of every line of ``cones.txt`` and of every new register or
                     clock gate from the patched netlist into the routed release database, removes the
                     gates left without load, places the new cells with every start cell locked, repairs
                     the touched paths, routes the changed nets again and fills (``flow/eco.tcl``)
``eco-finish``       Final report, DEF, netlist and parasitics of the ECO layout
``eco-gds``          GDS, and the layers whose shapes changed against release 1.0
===================  ======================================================================================

``make eco-frozen`` writes the list of removed cells into the frozen
table of the ECO's sign-off configuration. ``make eco-bench-release``
runs the patched bench and cases on the release 1.0 RTL, which shows
the runs that the change corrects.
