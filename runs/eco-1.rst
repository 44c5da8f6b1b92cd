=====================================
Run eco-1: ECO on the Routed Block
=====================================

1. Run
======

The ECO stage (flow/eco.tcl at commit 9cf4d50) ran on the routed database of route-2 with six threads. It renamed the 86
trunk buffers that carried their nets' names, replaced 136 inverters and buffers fed by tie cells with 515 tie cells beside
their loads, repaired design rules (42 buffers, 86 resized cells), setup on the worst fifth of the failing endpoints and hold
(3 buffers), removed every signal wire and routed the block again from fresh guides. The detailed route converged to no
violation. Two earlier tries stopped in the incremental global route (GRT-0703, inside the setup repair) and in the detailed
route on the kept wires (DRT-1010, non-orthogonal segments at moved pins).

The flow's own timing before and after the repair, on its extraction read back for both corners, was as follows.

=============  ==========  ==========  ==========
Point          WNS (ns)    TNS (ns)    Hold (ns)
=============  ==========  ==========  ==========
before         -0.51       -10.94      +0.04
after repair   -0.12       -0.6        +0.05
=============  ==========  ==========  ==========

2. Sign-off
===========

The whole configuration was run on the result. Against route-2, the constant nets are gone from the slew failures and setup
TNS fell from -21.4 to -8.4 ns, but the new route left 21 nets over the antenna ratio, since the stage had no antenna round
after its detailed route, and the history read path got worse.

============  ==================================================  ==================================================
Check         route-2                                             eco-1
============  ==================================================  ==================================================
slack         -0.64 ns, 179 endpoints, TNS -21.4 ns               -0.75 ns, 116 endpoints, TNS -8.4 ns
electrical    335 slew pins (constant nets), 14 SRAM outputs      46 slew pins (SRAM write pins, 0.595 ns limit),
              over 64 fF                                          20 SRAM outputs over 64 fF
antenna       pass                                                21 nets, worst ratio 265 against 200
============  ==================================================  ==================================================

The setup misses of eco-1 are 20 history read registers (-0.75 ns), 93 state-file registers (-0.24 ns) and three best-metric
registers (-0.04 ns). The flow's typical-RC extraction read the history read path 0.6 ns better than sign-off's maximum-RC
extraction at the slow corner, so the repair did not reach it.

3. Changes after the run
========================

The ECO stage now repairs antennas after its detailed route, in rounds, as the routing stage does. That change has not run.
The history read registers need to sit beside their mouth gates, and the SRAM write pins need their own slew margin, before
another ECO round can close timing.

4. Not checked
==============

The record check compares with route-2's figures and was not renewed for eco-1. Own checks were not run on eco-1.
