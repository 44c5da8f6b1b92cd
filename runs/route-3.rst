==================================================
Run route-3: First Global Route at ACS_UNITS = 2
==================================================

1. Run
======

route-3 continues the placement of place-10 (the frozen RTL, flow at commit bfd5e10) through the clock tree and global
route, with four threads. The clock tree closed setup at +0.10 ns and hold at +0.05 ns on placement estimates. Global routing
stopped with GRT-0116 after 50 congestion iterations.

2. Cause
========

All 12 gcells that kept an overflow (22 tracks in all) lie in one column, x 1,339.2 to 1,346.4 um, at the west mouths of the
history channels, where every net of a channel turns into it::

    violation type: Horizontal congestion
        srcs: net:u_history.banks\[4\].u_sram.macro_dout\[1\] ... net:clk_core_output_gated_head ...
        comment: capacity:16 usage:19 overflow:3
        bbox = (1339.2000, 691.2000) - (1346.4000, 698.4000) on Layer -

That column holds the VDD strap at x 1,340.3 to 1,342.5 um. A TopMetal1 strap drops a stack of vias to every Metal1 rail it
crosses, and the channels have rows, so the stacks took horizontal tracks on Metal2 to Metal5 exactly where the channel's
nets enter. Other straps cross the channels further in, where fewer nets remain, and stay clear. A probe with the Metal3
adjustment at 0.40 instead of 0.50 left 14 overflows, all in the same column.

3. Fix
======

The strap pitch goes from 75.6 um to 76.8 um with a new offset, so that one strap of the grid falls into the 4.8 um halo gap
beside each macro column (x 1,330.64 and 601.04 um), where no rail runs and no via stack is dropped. No strap crosses a
channel mouth. The fix runs in route-4 together with the placement and parasitic changes of commit 680087e.

========================  ==========  ============================
Figure                    route-3     probe, Metal3 at 0.40
========================  ==========  ============================
Overflowing gcells        12          8
Overflow (tracks)         22          14
Overflow outside column   0           0
========================  ==========  ============================

The detailed route was not run.
