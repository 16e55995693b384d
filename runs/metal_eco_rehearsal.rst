.. ------------------------------------------------------------------
.. metal_eco_rehearsal.rst
.. Rehearsals of a metal-only revision change
.. ------------------------------------------------------------------

=======================================================
Metal-only ECO Rehearsals on Releases 2.1, 3.0 and 4.0
=======================================================

1. The change
=============

The rehearsal sets the block's revision from 0x01 to 0x02 on a copy of
run 37's routed database, with the change list
``eco/revision_0x02.txt`` as it stood at commit ``63b1073``. It is a
record of the stage, not a release. Sections 1 to 3 give release 2.1's
rehearsal, section 4 release 3.0's and section 5 release 4.0's.

- Bit 0 goes from 1 to 0: its load, ``u_ring._1038_/B1``, moves from
  its tiehi to ``revision_alt_0``, the tielo beside it.
- Bit 1 goes from 0 to 1 through ``spare_c08_r06_inv1``: the
  inverter's input is broken from its cluster's tie net
  ``spare_c08_r06_lo0`` and joined to bit 1's own tielo, and the bit's
  load, ``u_ring._1063_/A2``, moves to the inverter's output. Cluster
  c08_r06 is the nearest to that load (its inverter 118 um away,
  measured as x plus y, against 165 um for c08_r07 and 169 um for
  c07_r06).

The stage was run as

::

    make eco-metal-gds signoff-run-eco-metal ECO_METAL_FROM_RESULTS=COPY THREADS=4 \
      SIGNOFF_FLAGS="--only frozen,routing,antenna,drc,lvs,equiv"

in a development tree of commit ``63b1073`` with the layout files of
run 37 copied to ``COPY``; the copy of the RTL with ``REVISION`` at
8'h02 was synthesized by the same rule.

2. The stage
============

The stage's own log, abridged::

    eco_metal:    0 s  start: 186622 cells, 69601 nets
    eco_metal:    0 s  start: 0 antenna violations
    eco_metal:    0 s  6 changes on 5 pins and 5 nets
    eco_metal:    1 s  5 nets to reroute: revision_0x02_net_1 revision_0x02_net_2 spare_c08_r06_lo0 u_ring._0327_ u_ring._0353_
    eco_metal:    3 s  detailed route done
    eco_metal:    3 s  antennas: 0 violations, as at the start (0)
    eco_metal:    3 s  cells: 186622 compared, every master, place and orientation as at the start

The layers changed against the start are given in the following table
(``flow/eco_layers.py``); only the five touched nets changed wiring.

==========  ==============  ============
Layer       Shapes removed  Shapes added
==========  ==============  ============
Metal1      5               6
Via1        5               6
Metal2      10              25
Via2        4               11
Metal3      2               11
Via3        0               2
Metal4      0               1
==========  ==============  ============

Metal5, Via4, TopVia1 and TopMetal1 are unchanged. The final report is
the start's (setup +0.475 ns at the slow corner and hold +0.021 ns at
the fast corner in the flow's figures, no antenna violation, no router
marker). The spare check, with the expected revision set to 0x02,
passed 675 of 675 items on the new layout: it reads 0x02, finds bit 1
driven by the spare inverter from bit 1's tielo, and lists that
inverter as the one used spare.

3. Sign-off
===========

``signoff run signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv`` gave the results of the
following table (SIGNOFF PARTIAL, as ``--only`` gives; 60 minutes with
the stage, of which 57 were DRC).

========  ===============  ====================================================
Check     Result           Figures
========  ===============  ====================================================
frozen    PASS, 8 of 8     placement, base layers, pins, pin order, outline,
                           clock tree, TopVia1 and TopMetal1: 0 changes
routing   PASS, 6 of 6     no router violation
antenna   PASS, 1 of 1
drc       PASS, 3 of 3     862 rules of the kit's deck, 0 violations; SRAMs taken as
                           black boxes, density not checked
lvs       PASS, 12 of 12   SRAMs taken as black boxes
equiv     PASS, 6 of 6     against the netlist synthesized from the RTL copy
                           with revision 0x02, ``scan_en`` at 0
========  ===============  ====================================================

The frozen check's figures are ``cells_added`` 1, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 5. No cell
was added: the start and final DEF and netlist hold the same 186,622
instances and frozen placement and base layers found no change. The
sign-off does not name the cell it counts; the only cell of the change
whose start netlist entry has no connected pin is ``revision_alt_0``
(its output was open), and the count is taken to be that cell.
A separate ``signoff run signoff/sprt_verifier_metal.toml --only rtl``
(8 minutes) compared the rehearsed netlist with the RTL copy itself,
whose revision is 0x02, and passed 7 of 7 items; as on the release, 101
of 37,151 compare points (behind the statistics unit's multipliers)
rest on 20,000 random cycles rather than a proof. The bench was not run
on the copy: the locked bench reads ``ID[7:0]`` as 0x01.

4. Release 3.0
==============

The rehearsal was made again on a copy of release 3.0's routed
database (run 40's layout, byte for byte run 41's) with the change list
of commit ``175d8cf`` and later. Bit 0's load, ``u_ring._1044_/B1``,
moves to ``revision_alt_0``, and bit 1's load, ``u_ring._1078_/A2``,
to ``spare_c07_r06_inv0``, the spare inverter nearest to it (83.6 um,
measured as x plus y; 85.0 um for the cluster's other inverter). The
stage and the sign-off were run as in section 1, in a tree of commit
``f7663c4``.

::

    eco_metal:    1 s  start: 163127 cells, 59027 nets
    eco_metal:    1 s  5 changes on 4 pins and 5 nets
    eco_metal:    1 s  5 nets to reroute: revision_0x02_net_1 revision_alt_0_output spare_c07_r06_lo0 u_ring._0331_ u_ring._0366_
    eco_metal:    3 s  detailed route done
    eco_metal:    3 s  antennas: 0 violations, as at the start (0)
    eco_metal:    3 s  cells: 163127 compared, every master, place and orientation as at the start

``signoff run signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv`` (57 minutes with the stage, of
which 55 were DRC) passed all six: frozen 8 of 8, routing 6 of 6,
antenna, DRC 3 of 3 (862 rules, 0 violations), LVS 12 of 12 and the
equivalence with the netlist of the RTL copy at 0x02 6 of 6 (10,349
registers' next states, 115 outputs). The frozen figures are
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 5. The spare check with the
expected revision at 0x02 passed 675 of 675 items on the rehearsed
layout: it reads 0x02 and lists ``spare_c07_r06_inv0`` as the one used
spare.

``cells_added`` read 1 on release 2.1 because ``revision_alt_0`` had no
connected pin in the start netlist (``sg13g2_tielo revision_alt_0
();``) and one in the final netlist. Every other cell of the change
had a connected pin in both, and both netlists and DEFs held the same
instances, so the count was of that cell. Release 2.1's hand-off
netlist does hold every spare and revision cell of its layout (1,470
spares, eight revision ties and their eight other-level ties), but
the other-level ties stand there without a connection. From release
3.0 each other-level tie drives a net of its own without a load
(``revision_alt_B_output``), and the count reads 0. The first rehearsal
of release 3.0 had named that net as its cell, ``revision_alt_0``,
which the sign-off's netlist reader refused in the equivalence check
(``Cannot add cell `\revision_alt_0' because a signal with the same
name was already created``); the nets were renamed, and the layout was
built again (run 40) before run 41.

A separate ``signoff run signoff/sprt_verifier_metal.toml --only rtl``
(10 minutes) compared the rehearsed netlist with the RTL copy whose
revision is 0x02 and passed 7 of 7 items; 100 of 32,306 compare points
(the multiplier's halves) rest on 20,000 random cycles rather than a
proof, as on the release. The bench was not run on the copy, since the
locked bench reads ``ID[7:0]`` as 0x01.

5. Release 4.0
==============

The rehearsal was made again on a copy of release 4.0's routed
database (run 44's layout) with the change list of commit ``6ce0331``.
Bit 0's load, ``u_ring._1073_/B1``, moves to ``revision_alt_0``, and
bit 1's load, ``u_ring._1093_/B2`` at (1044.96, 892.08) um, to
``spare_c06_r06_inv0``, the spare inverter nearest to it (112.6 um,
measured as x plus y; 121.1 um for the cluster's other inverter and
140.3 um for ``spare_c07_r06_inv1``). The stage and the sign-off were
run as in section 1, in a tree of commit ``6ce0331`` with the layout
files of run 44 copied outside it.

::

    eco_metal:    0 s  start: 139702 cells, 49787 nets
    eco_metal:    0 s  5 changes on 4 pins and 5 nets
    eco_metal:    0 s  5 nets to reroute: revision_0x02_net_1 revision_alt_0_output spare_c06_r06_lo0 u_ring._0357_ u_ring._0377_
    eco_metal:    2 s  detailed route done
    eco_metal:    2 s  antennas: 0 violations, as at the start (0)
    eco_metal:    3 s  cells: 139702 compared, every master, place and orientation as at the start

The layers changed against the start are given in the following table.

==========  ==============  ============
Layer       Shapes removed  Shapes added
==========  ==============  ============
Metal1      4               5
Via1        4               5
Metal2      10              21
Via2        4               12
Metal3      2               12
Via3        0               2
Metal4      0               1
==========  ==============  ============

Metal5, Via4, TopVia1 and TopMetal1 are unchanged. ``signoff run
signoff/sprt_verifier_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv`` (42 minutes with the
stage, DRC taking 41 beside the other checks) passed all six: frozen 8 of 8 with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 5, routing 6 of 6 (0 router
violations, 0 opens and shorts), antenna, DRC 3 of 3 (862 rules, 0
violations), LVS 12 of 12 (139,702 instances, 50,843 nets and 272
ports) and the equivalence with the netlist of the RTL copy at 0x02 6
of 6 (8,820 registers' next states, 115 outputs, 1,154 macro inputs).
The spare check with the expected revision at 0x02 passed 621 of 621
items on the rehearsed layout: it reads 0x02 and lists
``spare_c06_r06_inv0`` as the one used spare, driven from bit 1's
tielo. A separate ``signoff run signoff/sprt_verifier_metal.toml
--only rtl`` (8 minutes) compared the rehearsed netlist with the RTL
copy whose revision is 0x02 and passed 7 of 7 items; 100 of 27,719
compare points (the multiplier's halves) rest on 20,000 random cycles
rather than a proof, as on the release. The bench was not run on the
copy, since the locked bench reads ``ID[7:0]`` as 0x01.

6. Release 4.1
==============

The rehearsal of release 4.1 is part of ``make signoff``
(``signoff-rehearsal``), so run 62 made it from a clean checkout of
``a6da4ec`` on that run's own routed layout, which the stage reads and
leaves as it is. The change list sends bit 0's load,
``u_ring._1170_/B1``, to ``revision_alt_0``, and bit 1's load,
``u_ring._1182_/B1`` at (1118.88, 1024.38) um, through
``spare_c07_r07_inv0``, the spare inverter nearest to it (65.9 um,
measured as x plus y; 76.3 um for the cluster's other inverter and
94.2 um for ``spare_c07_r06_inv1``). The RTL copy at revision 0x02 was
synthesized at 6.25 ns (40,028 cells), and the checks ran with the
160 MHz configuration ``signoff/sprt_verifier_160_metal.toml``.

::

    eco_metal:    1 s  start: 139644 cells, 48766 nets
    eco_metal:    1 s  5 changes on 4 pins and 5 nets
    eco_metal:    1 s  5 nets to reroute: revision_0x02_net_1 revision_alt_0_output spare_c07_r07_lo0 u_ring._0451_ u_ring._0464_
    eco_metal:    3 s  detailed route done
    eco_metal:    3 s  antennas: 0 violations, as at the start (0)
    eco_metal:    3 s  cells: 139644 compared, every master, place and orientation as at the start

The layers changed against the start are given in the following table.

==========  ==============  ============
Layer       Shapes removed  Shapes added
==========  ==============  ============
Metal1      4               5
Via1        4               5
Metal2      21              43
Via2        8               18
Metal3      7               24
Via3        0               2
Metal4      0               3
==========  ==============  ============

Metal5, Via4, TopVia1 and TopMetal1 are unchanged, and 8 nets have
changed wiring. ``signoff run signoff/sprt_verifier_160_metal.toml --only
frozen,routing,antenna,drc,lvs,equiv`` passed all six (SIGNOFF PARTIAL,
6 passed, about 37 minutes with DRC the longest): frozen 8 of 8 with
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 8 (the five of the change and
three neighbours that the router moved), routing 6 of 6 (0 violations,
0 opens and shorts over 48,765 signal nets), antenna, DRC 3 of 3 (862
rules, 0 violations), LVS 12 of 12 and the equivalence with the
netlist of the RTL copy at 0x02 6 of 6 (8,820 registers' next states,
115 outputs, 1,154 macro inputs). The spare check with the expected revision at 0x02
(``make check-spares`` on the rehearsed layout with
``REVISION_EXPECTED=0x02``) passed 621 of 621 items: it reads 0x02 and
lists ``spare_c07_r07_inv0`` as the one used spare, driven from bit
1's tielo. The bench was not run on
the copy, since the locked bench reads ``ID[7:0]`` as 0x01.
