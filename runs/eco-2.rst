==============================================
Run eco-2: Incremental ECO on the Routed Block
==============================================

1. Run
======

The ECO stage (flow/eco.tcl, now incremental) ran on the routed database of route-2 (four ACS units), with the trunk buffers
renamed apart from their nets and the route extracted for each corner, as the route stage now does. It ran on three threads,
which the stage then fixed (eight since), in 49 minutes 56 seconds. A second run from the same inputs took 44 minutes 46 seconds and wrote a
database identical to the byte, with identical slow and fast SPEF files.

2. What changed
===============

The stage replaced 136 constant inverters and buffers with 515 tie cells beside their loads. The design repair then found 323
slew, 69 capacitance and 1 fanout violations and resized 163 cells and inserted 138 buffers. Setup repair worked on the worst
fifth of the 539 failing endpoints, never removing a buffer, and hold repair added two buffers::

    [INFO RSZ-0040] Inserted 66 buffers.
    [INFO RSZ-0051] Resized 284 instances: 280 up, 4 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 191 instances.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 721 cells added, 399 cells resized or moved, 108026 cells kept in place
    eco: wires of 1554 changed nets removed

Only the new and resized cells were legalized, by up to 70.9 um. The wires of the 1,554 nets whose pins changed or moved were
removed, the incremental global route gave them new guides, and the detailed route completed them around the kept wires. Its
first three passes route only nets without wires, and the fourth cleared the violations between old and new wires::

    [INFO DRT-0199]   Number of violations = 7044.
    [INFO DRT-0199]   Number of violations = 2285.
    [INFO DRT-0199]   Number of violations = 2191.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 0.

Fifteen nets then broke the antenna ratio. One round of 25 diodes and a second detailed route left none. Of the 108,864 nets
that the ECO kept, 2,116 (2.0%) ended with other wiring than route-2's, the 1,554 changed nets, those of the diodes and the
neighbours that the later passes moved. eco-1 had removed and routed all 109,105 wires again.

The run took its time as follows.

==================================================  ========
Step                                                Minutes
==================================================  ========
load, constant nets, repair, legalization, guides   6
detailed route (6 of them pin access)               23
antenna round and its detailed route                19
filler, database and extraction                     2
==================================================  ========

3. Timing
=========

The flow's figures come from its extraction for each corner, sign-off's from its slack check alone for eco-2 and from the whole
runs for route-2 and eco-1. Both are listed below.

============================  ==========================  ==========================  ==========================
Figure                        route-2                     eco-1                       eco-2
============================  ==========================  ==========================  ==========================
sign-off setup, slow (ns)     -0.64, 179 ends, TNS -21.4  -0.75, 116 ends, TNS -8.4   -0.49, 41 ends, TNS -4.65
sign-off hold (ns)            +0.05                       +0.06                       +0.06
flow setup, slow (ns)         -0.66, 581 ends, TNS -84.2  not run                     -0.52, 332 ends, TNS -26.2
flow hold, slow / fast (ns)   +0.10 / +0.04               not run                     +0.06 / +0.04
============================  ==========================  ==========================  ==========================

The flow reads more endpoints failing than sign-off because it reads the kit's newer cell views (runs/correlation-1.rst). The
41 endpoints that sign-off still finds are 30 history read registers (worst -0.49 ns) and 11 state-file registers of the
survivor loop.

4. Not checked
==============

Sign-off ran only its slack check on eco-2. DRC, LVS, antenna, routing and the electrical checks were not run on it, and the
flow's own antenna check and the router's zero violations are the only evidence for those. The two-unit block has not been
through this stage.
