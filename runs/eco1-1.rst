=====================================================
Run eco1-1: First Functional ECO on the Rebuilt Base
=====================================================

1. Run
======

eco1-1 is ``make eco1 THREADS=8`` and then ``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` in the clone that built
run repeat-1c, whose final database is the ECO's start (runs/repeat-1.rst). The checkout was at commit bdbb5d4 for the ECO's
stages and at a9c4cc0 for the cell report, from which ``make eco1-frozen`` wrote the frozen start's exceptions
(signoff/natoma_bdm_eco1.frozen.toml, committed at 813566e); the goals were set in the configuration before the sign-off
run. It is a development run on the frozen base, not the clean-clone run of the release (route-11), which was not made.

2. Stages
=========

The stages below took 19 min from the patched copy's synthesis to the cell report, on a machine that ran other work beside
it.

===========================================  ========  ==========================================================
Stage                                        Time      What it gave
===========================================  ========  ==========================================================
Synthesis of the patched copy                1 min     65,508 cells
Netlist comparison (flow/eco1_diff.tcl)      1 min     6,615 points compared, 33 new registers, 33 changed pins
ECO stage (flow/eco1.tcl)                    12 min    570 cells copied, 528 removed, 5 new leaves, routed
Extraction passes (flow/eco1_fix.tcl)        3.5 min   three passes, nothing to repair
Finish, GDS, cell report                     4 min     final views under build/natoma_bdm_eco1
===========================================  ========  ==========================================================

The ECO stage's own lines::

    eco1: 33 registers added, 33 pins and 0 outputs changed, 570 cells copied
    eco1: 528 cells of the start removed
    eco1: u_axis_in.event_stall_reg spliced into chain 7 between u_scheduler.reader_select\[0\]_reg and ...
    eco1: chain lengths 0:736 1:736 2:736 3:736 4:736 5:736 6:736 7:762
    eco1: new leaf eco1_clock_leaf_3_buf under clk_core_buffers_free_l3_0_buf, level 2, for 7 flops
    eco1: 0 new flops on existing leaves, 5 new leaves
    eco1: leaf eco1_clock_leaf_3_buf at 2.074 ns, flops beside it at 2.392 ns, round 0, 3 stages
    eco1: leaf eco1_clock_leaf_3_buf at 2.406 ns, flops beside it at 2.389 ns, round 1, 0 stages
    eco1: cells added 675, removed 528, resized 1, moved 1; nets rerouted 236, new 675
    eco1: extracted, slow corner, setup 0.065 ns, hold 0.163 ns
    eco1_fix: new flops clocked at 2.372 to 2.444 ns, band 2.40 +/- 0.15; clock-pin slew on their leaves up to 64 ps

The 33 new flops joined chain 7's clk_core always-on segment, each between two flops of that segment, so chain 7 grew
from 729 to 762. Three new leaves hang from level-2 buffers of the always-on buffers-region tree that had room under the
fanout of 8, and two from its level-3 buffer, padded by three stages each. The start cell resized and moved is input25760, the
s_axis_tvalid input buffer (buf_1 to buf_2, 1.92 um), whose net now also feeds the stall event register.

3. Sign-off
===========

``signoff run signoff/natoma_bdm_eco1.toml --record`` ended::

    SIGNOFF FAIL natoma_bdm_eco1 (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, rebuilt, levels,
    faults, record

The frozen check failed on its configuration, not on the layout::

    FAIL  frozen       6 of 7 items passed, 325 s
            fail listed: 5 frozen.except names that match no change: FILLER_*, clk_core_buffers_free_l2_2_buf,
            clk_core_buffers_free_l2_3_buf, clk_core_buffers_free_l2_5_buf, clk_core_buffers_free_l3_0_buf
            note: placement: frozen.except allows 529 changes
            note: clock_tree: frozen.except allows 44 changes

Fill and the clock cells that gained a new leaf as a load are not changes to the frozen check, so the generator leaves
them out now (commit 81cc804). With that file, ``signoff run --only frozen,goals`` on the same database (its own --out)
ended ``PASS frozen 7 of 7 items passed``. The 529 placement changes are the 528 removed cells and input25760; the 44
clock-tree changes are the 33 new flops, the 5 new leaves and their 6 padding stages.

One of the ECO's own goals, set before the run, was missed::

    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1566 (at most 1500)

Sign-off counts the 675 new nets and the 528 removed nets with the 363 whose wires changed (675 + 528 + 363 = 1,566). The
goal reckoned about twice the cells added and left the removed nets out. The miss stands in signoff/pending.

Every other check passed: slack in both modes at every corner, equiv against the patched copy's synthesized netlist, rtl
against the patched RTL, gatesim, crossings, structure, electrical, clocks, placement, routing, antenna, grid, power, ir,
drc and lvs, and the bench, coverage and mutants on the patched copy. The goals on cells passed (675 added, 528 removed,
1 resized, 1 moved against 800, 600, 10 and 10).

The own checks on the ECO's database, run by the same target with the base's stages switched off::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm_eco1/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm_eco1/final.odb)
    CHECK trunk_func PASS ... clk_core_skew_slow=0.433 clk_core_insertion_slow=2.526 clk_cfg_offset_slow=0.057
        clk_core_skew_fast=0.205 clk_core_insertion_fast=1.099 clk_cfg_offset_fast=0.017
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.433 scan_clk_skew_fast=0.211
    CHECK idle_ratio FAIL testbench failed in idle_start, see build/natoma_bdm_eco1/checks/idle/idle_start.log
    CHECK ir_em PASS VDD drop 0.133%, VSS drop 0.175%, worst current 27% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations
    check_floorplan: build/natoma_bdm_eco1/final.odb meets the floorplan and scan targets

The scan check used the ECO's chain table (chain 7 at 762). The idle check had simulated the base's bench, which reads
ID 0x4E420100 (``BENCH FAIL 394.7 ns idle: after reset, ID: read of 00 gave 4e420101``), and the make stopped before the
clock-pin slew and view checks. The idle check now takes the patched copy's bench for the ECO, and the sub-make runs every
check (commit fb139d6); rerun on the same database::

    CHECK idle_ratio PASS idle 5.9455 mW, workload 75.2658 mW, ratio 7.90 % (... 260460 of 260460 pins annotated, 100.00 %)
    clock_slew: typ worst 113.3 ps at u_history.banks\[4\].u_sram.u_macro/A_CLK over 5934 clock pins

The view checks on views built from the ECO's database passed but for two, the GDS and the supply netlist, which compared
with the base's DEF. With the DEF of the build that make names (commit 867d2b0) they passed on the same views::

    CHECK view_gds PASS one top cell, outline 2123.52 x 1592.64 um, 226302 instances of 57 masters
    CHECK view_power_netlist PASS 226302 instances, every supply pin on VDD or VSS, ports VDD, VSS

The table sets the ECO's database beside its start (run repeat-1c), each figure sign-off's or the own check's.

==========================================  ==================  ==================
Figure                                      repeat-1c (start)   eco1-1 (ECO)
==========================================  ==================  ==================
Setup, slow corner                          +0.248 ns           +0.248 ns
Hold, fast corner (func / scan_shift)       +0.069 / +0.051 ns  +0.069 / +0.051 ns
Clock-pin slew at typical (sign-off)        100.6 ps            100.6 ps
Port register skew                          0.262 ns            0.263 ns
clk_core skew, slow / fast                  0.433 / 0.205 ns    0.433 / 0.205 ns
clk_core insertion, slow / fast             2.526 / 1.099 ns    2.526 / 1.099 ns
Power, workload                             74.3 mW             74.6 mW
Static IR drop, worst rail                  0.175%              0.175%
Registers                                   5,881               5,914
Idle ratio (own check)                      7.49%               7.90%
Synthesized cells                           65,393              65,498
==========================================  ==================  ==================

4. Not run
==========

The ECO's stages were not built twice, and not from a clean clone; the base's own repeatability (runs/repeat-1.rst) was
compared up to the route only. ``signoff run --release`` was not run on the ECO's database.
