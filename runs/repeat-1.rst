=====================================================
Run repeat-1: Two Builds of One Commit
=====================================================

1. Question
===========

Runs route-8, route-9 and route-10 built the same files up to the route stage at eight threads and read global-route TNS
of -13.78, -14.37 and -17.05 ns. A database that make rebuilds must be the same each time, because the first functional
ECO starts from it.

2. Where the builds parted
==========================

``make stage-digest`` writes the SHA-256 of the synthesized netlist and, for each stage database from the floorplan to the
route, of a DEF (header comments left out) and of a netlist written from it. On the kept databases of route-8, route-9 and
route-10, ``scripts/compare_digests.sh`` gave::

    FAIL repeat: first difference at place def

The synthesized netlist, floorplan, scan replacement, power grid and global placement were equal in all three. In the
placement stage, DEFs written after each step of two sessions on route-10's global placement were equal up to the design
repair and differed from the first legalization on. The placement logs agree: the design repair's counts are equal, and the
first ``total displacement`` differs (62,891.1, 62,871.0 and 62,862.9 um).

From one database saved just before that legalization, the channel eviction gave the same placement every time, while the
fenced legalization gave four different placements in four sessions (one and eight threads). Without the channel fences it
repeated. With address randomization off (``setarch -R``) it repeated, but only in the same folder and environment: a
longer folder name or one more environment variable gave another placement. The legalization therefore followed an order
that came from memory addresses.

3. Cause and fix
================

``channel_allowed`` in flow/channels.tcl removed duplicates from a channel's residents with ``lsort -unique`` on the
database handles, whose text is the object's address. The fence groups then received their cells in address order, and
the legalizer's group passes (an unstable sort on displacement and a fixed-seed swap pass over the group's cell list)
depend on that order. The residents are now deduplicated in the database's order (commit bda9654). The legalization from
the saved database then gave one placement from two folders and two environments at eight threads, with address
randomization on, and the Makefile runs OpenROAD as before (commit 0fd3ef0's ``setarch`` was taken out again).

Every other ``lsort`` in the flow sorts names or numbers, and Tcl's sort is stable, so lists of handles sorted on a
number keep the database's order among equals.

4. Result
=========

repeat-1a and repeat-1b are two fresh clones of commit bda9654, each with its own empty build folder, built side by side
at eight threads on a loaded machine (two other sessions of up to four threads ran beside them). repeat-1a ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, repeat-1b ``make route THREADS=8``. After the route stage of each,
``make check-repeat`` gave::

    CHECK repeat PASS: 17 items equal

The 17 items are the synthesized netlist and the DEF and netlist of floorplan, scan, pdn, global_place, place, cts,
global_route and route. Both global routes read TNS -18.29 ns at their timing repair, both routes -0.11 ns at the end of
the stage, and the route stage's SPEF files differ only in their ``*DATE`` line. The comparison was seen to fail on a bad
input: route-8 against route-10 (``first difference at place def``), and ``make selftest-repeat``, which changes one
stage's checksum in a copy.

Not compared: the stages after the route (ECO, ECO fix, hold, finish), which run at a thread count fixed in their scripts
and were not built twice here, and builds at another thread count.

5. The base's sign-off at bda9654
=================================

repeat-1a went on through the ECO, the ECO fix stage, the new hold stage and the finish, and took 2 h 0 min in all on
the loaded machine. ``signoff run --record`` ended::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The hold stage read func hold on its own extraction as +0.025 ns slow and +0.012 ns fast, inserted 11 hold buffers, and
read +0.163 ns and +0.051 ns after routing and extracting them; scan_shift then needed nothing. Sign-off read hold
+0.069 ns in func and +0.049 ns in scan_shift at the fast corner (route-10: +0.029 ns in both), and setup +0.248 ns.

Every own check but one passed. The trunk report failed in func::

    FAIL: T_OUT flop leaves 2.328 to 2.615 ns, plan 2.40 +/- 0.15
    FAIL: T_OUT SRAM pins 2.093 to 2.236 ns, plan 2.10 +/- 0.10

The placement that the fix above gives is not route-10's, and its trees came out differently. Eight output-region leaves
hang on one level-2 net, clk_core_output_gated_l2_1, which runs from (1319, 503) um to leaves as far as (1771, 374) and
(1235, 798) um. Its buf_16 driver took 0.31 ns and the net 0.18 ns more to its far pins, and the leaves, each a buf_16
from the ECO's balance, came at 2.54 to 2.62 ns with no padding above them to take out, so the ECO fix stage logged
``no stage brings it nearer`` for each. The history SRAM branch's spine net was routed over 1,298 um for a span of 598 um,
and over 1,314 um when laid again; the pins read 0.47 ns from target on the first pass, and the second pass's trims, the
last clock edits, left one pin at 2.236 ns unmeasured.

6. Trunk trials on repeat-1a's ECO database
===========================================

Because the stages up to the ECO now repeat, each trial reran make in repeat-1a's clone after a pull, from the ECO fix
stage on, with the ECO database unchanged. Trial figures are sign-off's extraction read by the trunk report.

=======  ========  ============================================================  ===========================================
Trial    Commit    Change                                                        Result
=======  ========  ============================================================  ===========================================
1        9dae8eb   a third ECO fix pass; late leaves resized on the timer        one leaf resized, the others moved 5 ps at
                                                                                 most; stopped in the first pass
2        34985cb   a net of wholly late leaves split between its driver and a    the halves read 2.108 to 2.180 ns in the
                   twin of the same master                                       second pass, with no stage to add; stopped
3        64ccfd7   a net of leaves all early or all late padded or unpadded as   SRAM pins 2.095 to 2.150 ns (in band);
                   a whole                                                       T_OUT flops 2.292 to 2.594 ns, one half net
                                                                                 padded by a buf_2 of 0.367 ns
4        e611694   a net's padding stage takes its driver's master, and its      trunk report passes in func and scan_shift
                   delay is taken as the driver's own                            (run repeat-1c, below)
=======  ========  ============================================================  ===========================================

In trial 4 the first pass split clk_core_output_gated_l2_1, the second read its halves at 2.108 to 2.154 ns and 2.174 to
2.180 ns and gave each one padding stage of its driver's master (0.22 and 0.24 ns estimated), and the third read the
first half at 2.214 to 2.270 ns, its stage having taken 0.136 ns routed, and added one more. The history SRAM branch read
0.47 ns from target in the first pass (its spine net laid again), 0.472 ns in the second before its trims and 0.138 ns in
the third. The third pass's edits are the last clock edits, and the hold stage after them read func hold +0.025 ns slow
and +0.012 ns fast on their extraction, inserted 11 hold buffers and read +0.163 ns and +0.051 ns after routing them.

7. repeat-1c
============

repeat-1c is trial 4's make, ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record`` at commit e611694 in repeat-1a's
clone, which reran the ECO fix stage, the hold stage, the finish and the views and then signed off (54 min). Make ended
with status 0. ``signoff run --record`` ended::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks and the view checks::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm/final.odb)
    CHECK trunk_func PASS T_IN_tap=1.066 T_BUF_tap=1.131 T_TRL_tap=0.789 T_OUT_tap=0.790 clk_core_skew_slow=0.433
        clk_core_insertion_slow=2.526 clk_cfg_offset_slow=0.054 clk_core_skew_fast=0.205 clk_core_insertion_fast=1.099 ...
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.433 scan_clk_skew_fast=0.211
    CHECK idle_ratio PASS idle 5.6133 mW, workload 74.9400 mW, ratio 7.49 % (... 100.00 %)
    CHECK ir_em PASS VDD drop 0.133%, VSS drop 0.175%, worst current 27% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations
    check_floorplan: build/natoma_bdm/final.odb meets the floorplan and scan targets
    detour_report: 23 of 84733 nets detoured, 13 with a cell in a channel, 0 with an SRAM pin
    clock_slew: typ worst 113.3 ps at u_history.banks\[4\].u_sram.u_macro/A_CLK over 5901 clock pins

with all eight view checks passing. The table sets repeat-1a, repeat-1c and release 1.3 (route-10) side by side; each
figure is sign-off's or the own check's named in the README.

==========================================  ==================  ==================  ==================
Figure                                      route-10            repeat-1a           repeat-1c
==========================================  ==================  ==================  ==================
Setup, slow corner                          +0.367 ns           +0.248 ns           +0.248 ns
Hold, fast corner (func / scan_shift)       +0.029 / +0.029 ns  +0.069 / +0.049 ns  +0.069 / +0.051 ns
Clock-pin slew at typical (sign-off)        93.1 ps             100.6 ps            100.6 ps
Port register skew                          0.087 ns            0.269 ns            0.262 ns
clk_core skew, slow / fast                  0.462 / 0.251 ns    0.522 / 0.352 ns    0.433 / 0.205 ns
clk_core insertion, slow / fast             2.523 / 1.126 ns    2.615 / 1.246 ns    2.526 / 1.099 ns
Trunk report                                pass                fail (T_OUT)        pass
Power, workload                             74.0 mW             74.3 mW             74.3 mW
Static IR drop, worst rail                  0.215%              0.226%              0.175%
Detoured nets after the route stage         11                  23                  23
==========================================  ==================  ==================  ==================

Not run on repeat-1c: ``signoff run --release``, and the selftests of the own checks (``make checks-selftest``), which
ran on earlier databases. The base's database differs from release 1.3's, so the release stays route-10's.
