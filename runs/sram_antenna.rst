.. ------------------------------------------------------------------
.. sram_antenna.rst
.. Run 10: antenna diodes at the SRAM inputs
.. ------------------------------------------------------------------

=======================================
Run 10: Antenna Diodes at SRAM Inputs
=======================================

1. Cause
========

The whole sign-off of run 9 (commit ``e31296b``) passed 27 checks and
failed one, antenna, on one net:

::

    fail nets: 1 nets break an antenna rule: net10438 on Metal2 at
         rec_bank0.u_macro/A_ADDR[2] (ratio 301.95, at most 200.00)

The router's own antenna check and its repair had counted this net
clean, so the repair in the flow never touched it. The macro's input
pins have a small gate area, which the two checks weigh differently.

2. Fix
======

Before global routing, every driven signal input of a macro gets an
``sg13g2_antennanp`` diode beside it (998 diodes, 5,400 um2), placed
by query in ``flow/sram_antenna.tcl``.

3. Result
=========

The figures before and after are given in the following table, from
the whole sign-off of run 9 and from ``signoff --only
antenna,routing,slack,clocks,electrical,placement`` and the project's
checks on run 10.

==============================  ==============  ==============
Figure                          Run 9           Run 10
==============================  ==============  ==============
Antenna nets                    1               0
Setup, func, slow (ns)          +0.374          +0.397
Hold, worst (ns)                +0.042          +0.046
Router markers                  0               0
Idle power, % of full load      15.2            15.2
Two lanes, % of full load       37.0            37.0
Cells after routing             69,303          70,426
==============================  ==============  ==============

DRC, LVS, IR drop and the other checks of the whole sign-off were not
run on run 10. The idle power ratio misses its 15% target on both
runs by 0.2 points; run 8 had met it at 14.5% on another placement, so
the margin of the always-running clock trunk is too thin to hold
across layouts.
