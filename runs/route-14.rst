==============================================================
Run route-14: The Base Rebuilt and the First ECO, One Make
==============================================================

1. Run
======

route-14 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the repository at commit 81da946,
with ``build/`` linked to an empty folder under /var/cache. It rebuilt the base from synthesis to its final database,
signed it off with ``signoff/natoma_bdm.toml`` and ran the project's own checks, view checks and reports on it, then made
the first functional ECO (STALLS at 0x24, ID 0x4E420101) on that database by ``make eco1`` and signed the ECO's database
off with ``signoff/natoma_bdm_eco1.toml``, with the same own checks and view checks on it. It started at 16:49 and
ended at 19:23 (2 h 34 min, exit status 0). Beside it ran a CI check of the same commit in its first 13 minutes,
single-thread checksum runs of other builds, and the base's --release run during its ECO.

sign-off's lines::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL natoma_bdm (not signed off): 1 passed; not run: ...   (make slack-pre-antenna: slack on the base's
        ECO database before its antenna rounds, PASS slack 42 of 42 items)
    SIGNOFF PASS natoma_bdm_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO's frozen and goals checks::

    PASS  frozen       7 of 7 items passed, 236 s
            note: placement: frozen.except allows 429 changes
            note: clock_tree: frozen.except allows 44 changes
    PASS  goals        7 of 7 items passed, 0 s

The own checks, clock-pin slew and view checks on the ECO's database (those on the base read the same but for the
figures that the base table below gives)::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm_eco1/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm_eco1/final.odb)
    CHECK trunk_func PASS T_IN_tap=1.066 T_BUF_tap=1.131 T_TRL_tap=0.789 T_OUT_tap=0.790 clk_core_skew_slow=0.433
        clk_core_insertion_slow=2.526 clk_cfg_offset_slow=0.060 clk_core_skew_fast=0.205 clk_core_insertion_fast=1.099
        clk_cfg_offset_fast=0.018
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.433 scan_clk_skew_fast=0.211
    CHECK idle_ratio PASS idle 5.9396 mW, workload 75.2606 mW, ratio 7.89 % (... 260478 of 260478 pins annotated, 100.00 %)
    CHECK ir_em PASS VDD drop 0.133%, VSS drop 0.175%, worst current 27% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations
    check_floorplan: build/natoma_bdm_eco1/final.odb meets the floorplan and scan targets
    clock_slew: slow worst 169.7 ps at u_history.banks\[4\].u_sram.u_macro/A_CLK over 5934 clock pins
    CHECK view_gds PASS one top cell, outline 2123.52 x 1592.64 um, 226330 instances of 57 masters
    CHECK view_lef, view_liberty, view_netlist, view_power_netlist, view_spef, view_sdc_func, view_sdc_scan_shift PASS

Then, with the clone's checkout at 81da946 (runs/signoff.csv as this run's --record had rewritten it) and its own --out
for each::

    signoff run signoff/natoma_bdm.toml --release
    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/natoma_bdm_eco1.toml --release
    SIGNOFF PASS natoma_bdm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

runs/signoff.csv holds the figures that ``--record`` wrote for both configurations in this run.

2. Runs before it
=================

Three clean-clone runs came first. Each was stopped or failed for a reason that a later commit removed; no commit between
them changed a base file, so all four built the same base.

==========  ========  =================================================================================================
Run         Commit    Outcome
==========  ========  =================================================================================================
route-11    cdd3d54   Base SIGNOFF PASS (28 checks), every own check, view check and report passing. Stopped in its ECO,
                      which still copied the whole read multiplexer, once the ECO script had changed (runs/eco1-2.rst).
route-12    90cc2d0   Base SIGNOFF PASS as route-11. ECO: 26 checks passed; drc and lvs stopped on a missing GDS (the
                      make target asked only for the ECO's final database, fixed at 81da946); goals failed on the
                      pending row of the rerouted-net goal, which the ECO now met (row removed at 6d0fbf5). The ECO's
                      IR check failed because a second sign-off run, started in the same clone by a dry run of make
                      (make runs a recipe that calls make even with -n), emptied the sign-off folder while the check
                      read it; every other own check and view check on the ECO's database passed.
route-13    6d0fbf5   Stopped at the base's ECO fix stage when route-12's missing GDS was found.
==========  ========  =================================================================================================

3. Repeatability
================

The base's files are the same at bda9654 (repeat-1a, repeat-1b), e611694 (repeat-1c, for its stages after the route),
cdd3d54 (route-11), 90cc2d0 (route-12) and 81da946 (route-14). Checksums of a DEF and a netlist written from each stage's
database (``make stage-digest``, ``make stage-digest-late``; compared with ``scripts/compare_digests.sh``):

==================================================  ==========================================
Builds compared                                     Result
==================================================  ==========================================
route-11 against repeat-1b, synthesis to route      CHECK repeat PASS: 17 items equal
route-11 against repeat-1c, ECO stage to final      CHECK repeat PASS: 19 items equal
route-12 against route-11, synthesis to route      CHECK repeat PASS: 17 items equal
route-12 against route-11, ECO stage to final      CHECK repeat PASS: 19 items equal
route-14 against route-12, synthesis to route      CHECK repeat PASS: 17 items equal
route-14 against route-12, ECO stage to final      CHECK repeat PASS: 19 items equal
route-14's ECO against route-12's and eco1-2's     CHECK repeat PASS: 7 items equal (each)
==================================================  ==========================================

The late items are the synthesized netlist and the DEF and netlist of eco_func_routed, eco_routed, eco, eco_trim,
eco_trim2, eco_fix, eco_hold_func, eco_hold and final. repeat-1c's late stages were built in repeat-1a's folder by make
from the ECO fix stage after four trials there, and still equal a clean build's. Sign-off's 98 figures of the base agree
between repeat-1c, route-11 and route-12 but for the rtl check's simulation time. The ECO's extraction passes leave the
database as the ECO stage wrote it (eco1, eco1_fixed and final are equal). The ECO's stages
(the patched copy's synthesized netlist and the DEF and netlist of eco1, eco1_fixed and final) are compared in the last
row: eco1-2 built them in repeat-1c's clone with a working tree of the same ECO files, and its database is the same.

4. Stages
=========

Times are the ends of each stage's log, at eight threads.

================================================================  ======  ========
Stage                                                             Ended   Took
================================================================  ======  ========
Synthesis                                                         16:50   1 min
Floorplan, scan replacement, power grid                           16:50   < 1 min
Global placement with scan stitching                              16:53   3 min
Placement                                                         16:56   3 min
Clock tree and scan-shift hold                                    17:01   5 min
Global route                                                      17:04   3 min
Detailed route with antenna rounds                                17:29   25 min
ECO stage: func, scan_shift, antenna rounds                       17:56   27 min
ECO fix stage, three passes                                       18:14   18 min
Hold stage, both modes                                            18:21   7 min
Finish and views                                                  18:25   4 min
Base sign-off                                                     18:35   11 min
Base own checks, view checks, pre-antenna slack, reports          18:45   10 min
ECO: patched synthesis, netlist comparison, equivalent points     18:47   2 min
ECO layout stage                                                  18:58   10 min
ECO extraction passes, finish, GDS, cell report                   19:02   4 min
ECO sign-off                                                      19:11   10 min
ECO own checks, clock-pin slew, view checks                       19:23   12 min
================================================================  ======  ========

5. The ECO
==========

The ECO's own lines in route-14::

    eco1_match: 3 proof rounds
    eco1_match: 785 cone nets, 90 candidates, 82 proved, 8 refused
    eco1: 33 registers added, 33 pins and 0 outputs changed, 483 cells copied
    eco1: 69 nets taken from proved start gates, 0 proved gates not in the start database
    eco1: 428 cells of the start removed
    eco1: 25 buffered source nets went with the dead logic
    eco1: chain lengths 0:736 1:736 2:736 3:736 4:736 5:736 6:736 7:762
    eco1: 0 new flops on existing leaves, 5 new leaves
    eco1: estimate, slow corner, setup 0.065 ns, hold 0.163 ns
    eco1: cells added 580, removed 428, resized 2, moved 1; nets rerouted 254, new 580
    eco1: extracted, slow corner, setup 0.065 ns, hold 0.164 ns
    eco1: extracted, fast corner, setup 1.528 ns, hold 0.051 ns
    eco1_fix: new flops clocked at 2.378 to 2.442 ns, band 2.40 +/- 0.15; clock-pin slew on their leaves up to 60 ps
    eco1_fix: nothing to repair (each of the three passes)

The ECO added 580 cells (33 flops, 483 copied gates, ties, 5 clock leaves with 6 padding stages, repair buffers), removed
428 start cells (the part of the old read multiplexer that the copied cone replaces, with its buffers and diodes), resized
2 start cells and moved 1 (input25760, the s_axis_tvalid input buffer, whose net now also feeds the stall event register).
Sign-off's frozen check counts 1,402 nets rerouted: 580 new, 428 removed and 394 whose wires changed. Of 90 nets of the
changed cones that a net of the old multiplexer computes on 1,024 random words, 82 were proved equal in three proof
rounds and taken from the start. The 33 new flops joined chain 7's always-on clk_core segment (729 to 762 flops), and
hang from five new leaves of the always-on buffers-region tree, padded into the band: the extraction passes read them
at 2.378 to 2.442 ns against 2.40 +/- 0.15 ns, and found nothing to repair.

6. Before and after
===================

Against route-10 (release 1.3), each figure sign-off's or an own check's on the final database of the run:

==============================================  ====================  ====================  ====================
Figure                                          route-10 (rel. 1.3)   route-14 base         route-14 ECO
==============================================  ====================  ====================  ====================
Setup, slow corner (sign-off)                   +0.367 ns             +0.248 ns             +0.248 ns
Hold, fast corner, func / scan_shift            +0.029 / +0.029 ns    +0.069 / +0.051 ns    +0.069 / +0.051 ns
Clock-pin slew at typical (sign-off)            93.1 ps               100.6 ps              100.6 ps
Clock-pin slew, own report, slow / typ / fast   155.2 / 99.9 / 68.6   169.7 / 113.3 / 81.1  169.7 / 113.3 / 81.1
Port register skew, clk_core (sign-off)         not recorded          0.262 ns              0.263 ns
clk_core skew, slow / fast                      0.462 / 0.251 ns      0.433 / 0.205 ns      0.433 / 0.205 ns
clk_core insertion, slow / fast                 2.523 / 1.126 ns      2.526 / 1.099 ns      2.526 / 1.099 ns
scan_clk skew in scan_shift, slow / fast        0.462 / 0.250 ns      0.433 / 0.211 ns      0.433 / 0.211 ns
clk_cfg against the clk_core mean, slow / fast  0.033 / 0.022 ns      0.054 / 0.016 ns      0.060 / 0.018 ns
T_IN flop leaves, slow                          2.35 to 2.51 ns       2.32 to 2.49 ns       2.32 to 2.49 ns
T_BUF flop leaves / SRAM pins, slow             2.31 to 2.46 / 2.12   2.30 to 2.51 / 2.09   2.30 to 2.51 / 2.09
                                                to 2.14 ns            to 2.13 ns            to 2.13 ns
T_TRL flop leaves, slow                         2.28 to 2.50 ns       2.30 to 2.49 ns       2.30 to 2.49 ns
T_OUT flop leaves / SRAM pins, slow             2.33 to 2.52 / 2.06   2.28 to 2.53 / 2.10   2.28 to 2.53 / 2.10
                                                to 2.15 ns            to 2.15 ns            to 2.15 ns
Trunk report, func and scan_shift               pass                  pass                  pass
Power, workload, typical                        74.0 mW               74.3 mW               74.6 mW
Idle ratio (own check)                          7.52%                 7.49%                 7.89%
Static IR drop, worst rail (VSS)                0.215%                0.175%                0.175%
Synthesized cells                               65,393                65,393                65,498
Registers (sign-off)                            not recorded          5,881                 5,914
Placed cells, cell area                         not recorded,         86,073,               86,225,
                                                1.105 mm2             1.108 mm2             1.111 mm2
Scan chain 7                                    729 flops             729 flops             762 flops
==============================================  ====================  ====================  ====================

The ECO's new flops are on T_BUF's ungated branch, whose flops now read 2.317 to 2.442 ns (base 2.317 to 2.420 ns). The
clk_cfg leaves came 6 ps earlier on the ECO's extraction, with no clock cell of that tree changed.

7. Not run
==========

The stages were built at one thread count (8) only. The ECO's patched RTL was checked by the bench, coverage and mutants
on the patched copy, and equiv and rtl compare the ECO's netlist with the patched copy's synthesis and RTL; no other
revision of the change was tried.
