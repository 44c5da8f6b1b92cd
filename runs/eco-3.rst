=================================================================
Run eco-3: Clock Balance and Scan-Shift Pass on the Routed Block
=================================================================

1. Run
======

eco-3 tried the two-pass ECO stage (flow/eco.tcl with flow/clock_eco.tcl) on the routed database of route-4 and its
extraction, in a scratch copy of the flow at the commit that brings these scripts, on eight threads. The functional pass
took the route's database to eco_func_routed, the scan_shift pass took that to eco_routed, and the antenna session followed.
The trunk report (scripts/trunk_report.tcl) was run on the functional pass's database with that pass's own extraction, not
on sign-off's parasitics.

2. Clock balance
================

On the extracted wires of route-4 the clk_core leaves spread from 1.815 to 2.913 ns at the slow corner. The stage upsized the
48 leaf drivers whose sinks arrived after 2.55 ns (buffer 8 to buffer 16) and padded every branch with room below its target
in three rounds (174, 111 and 11 buffer stages)::

    clock_eco: leaves before, 1.815 to 2.913 ns over 5834 pins, clock-pin slew up to 378 ps
    clock_eco: leaves upsized, 1.815 to 2.928 ns over 5834 pins, clock-pin slew up to 316 ps
    clock_eco: leaves padded, 2.041 to 2.928 ns over 5834 pins, clock-pin slew up to 316 ps

Upsizing cut the worst clock-pin slew by 62 ps at the slow corner but did not bring the late leaves forward: the larger input
pins load the nets above them, which are the slow part. The trunk report on the routed and extracted result:

=============================  ==================  ==================
Figure                         route-4             eco-3, func pass
=============================  ==================  ==================
clk_core skew, slow            1.077 ns            0.848 ns
clk_core skew, fast            0.642 ns            0.442 ns
Leaves, slow                   1.811 to 2.888 ns   2.031 to 2.879 ns
T_IN tap                       0.939 ns            1.081 ns
T_BUF tap                      0.992 ns            0.992 ns
clk_cfg offset, slow           0.117 ns            0.014 ns
Faults against the plan        9                   4
=============================  ==================  ==================

The four faults left: T_BUF's tap (its arm cannot be padded while a gated leaf of the region is at 2.47 ns), T_BUF's flop
leaves (2.122 to 2.572 ns), T_OUT's flop leaves (up to 2.879 ns) and the slow skew. The late leaves are the SRAM read
registers in the history channels. Their clock nets carry two to four times the wire capacitance of the placement estimate
(for example 0.27 pF routed against 0.07 pF estimated on clk_core_output_gated_3_5), because the tree's clusters take sinks
from two channels, and a channel opens only at its west mouth, so the router runs each such net out of one channel and
into the other. Padding cannot bring those leaves forward; clusters that stay inside one channel can.

3. Functional repair and scan_shift pass
========================================

After the clock edits the functional pass repaired design rules, setup and hold, added 878 cells and rerouted 465 nets with
0 violations; on its own extraction the flow read setup +0.20 ns and hold +0.06 ns. The scan_shift pass then found 16 hold
endpoints in scan shift, the worst the route-4 miss (rst_fec_n into u_traceback.u_fec_sync.stage1_q_reg/D, -0.140 ns), and
inserted 14 hold buffers on the tester's and the AXI4-Lite input ports; the repair estimate ended at +0.055 ns, and the pass
routed with 0 violations and read hold +0.06 ns on its extraction. The repair removes the wires of the port nets that it
buffers itself, so the stage's own count of changed nets was 0.

4. Antennas
===========

The diode round stopped with a segmentation fault in the antenna session again (16 nets over the ratio), on this database
that the constant-net edits had changed. The Makefile now runs jumper-only rounds after such a stop. Sign-off was not run on
this database; the scripts go into the full run.
