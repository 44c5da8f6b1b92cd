===============================================================
Runs place-4 to place-6: History Mouths and the Repair Slew Limit
===============================================================

1. Runs
=======

The three runs start from the global placement of place-3 (flow at commit f51875b) and change only the placement stage. Each
moves the history banks' logic cells out from under their pins to the west mouth of their channel, because the shared write
data, address and read buses had crossed the history column between channels, where no layer runs vertically (grt-3). The
ties stay under their pins.

=======  ================================================================  ============
Run      Change                                                            Flow
=======  ================================================================  ============
place-4  every buffer of the global placement removed before the move     scratch
place-5  only the buffers on the moved cells' inputs removed               scratch
place-6  place-5, and a repair slew limit of 0.75 ns                        2d63908
=======  ================================================================  ============

2. Results
==========

Timing is at the slow corner with ideal clocks and placement estimates, hold at the fast corner.

=======  ========  ==========  =========  ================  =============================
Run      WNS (ns)  TNS (ns)    Hold (ns)  Repair buffers    Overflow (probe, 3 iterations)
=======  ========  ==========  =========  ================  =============================
place-3  -0.89     -209.8      -0.51      not recorded      4,203 (after cts-2)
place-4  -1.30     -1,079.9    -0.51      not recorded      not run
place-5  -0.92     -226.5      -0.51      12,986            not run
place-6  -0.06     -0.25       -0.51      15,323            1,620
=======  ========  ==========  =========  ================  =============================

Removing every buffer (place-4) left the design repair to rebuild trees that the placement had sized for timing, and cost 0.4 ns.
The worst paths of place-3 and place-5 each ended in a single-drive gate on a long wire, for example::

    1    0.140    1.898    1.497    6.942 v _150988_/Y (sg13g2_nand3_1)
    8    0.079    0.132    0.647    7.589 v place27375/X (sg13g2_buf_8)

The cells' own slew limit of 2.5 ns allows such a wire, so the design repair never split it, and the setup repair did not reach
it. With a limit of 0.75 ns for the repair only (flow/repair.tcl), place-6 buffers those wires near their drivers, for 2,300
more buffers (1.5% of the standard-cell area), and closes placement to -0.06 ns.

3. Routing probe
================

The probe on place-6 (stock clock nets, three congestion iterations) left 1,620 overflows, nearly all of them vertical over the
history column (x 1,500 to 2,240 um, y 600 to 1,400 um) on 69 nets. The largest were the ideal clock net of the output region,
which joins the six history SRAM clock pins at the middle of each macro, and repair-buffer nets between the mouth cells of
different banks, whose Steiner trunks ran just inside the column's west edge. The next run places the mouth cells west of the
column's edge and gives every SRAM its own clock buffer at its channel's mouth.

4. Not checked
==============

No clock tree, global route with all iterations, or detailed route was run on place-4 or place-5. place-6 goes on as the clock
tree and route of run route-1.
