==============================================================
Run route-17: Resets in Step with Each Clock, Release 1.5
==============================================================

1. Run
======

route-17 built release 1.5 in a fresh clone with ``build/`` linked to an empty folder under /var/cache, at eight threads.
It holds the STALLS counter in the RTL, reset synchronizers that sample their pins with two plain flops, and an output FIFO
whose read side clears synchronously (design review, RS-1 to RS-3).

- ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record`` started at 02:57 at commit afc7142. Before its ECO stage began the
  clone was moved to 0b428ad, which changed only the ECO's antenna sessions (section 2), and later to 021c285 (checks and
  documents only). It built the flow to the final database and views (05:29 with the first ECO fix passes) and ended
  SIGNOFF PASS, with every own check passing but the trunk report: one T_OUT SRAM clock pin read 2.206 ns against
  2.10 +/- 0.10 ns (section 3).
- At commit b02fbca ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone rebuilt from the ECO fix stage
  (its inputs' content had changed, no earlier stage's had) and ended at 06:03 with exit status 0.

Every stage's inputs at b02fbca have the content with which route-17 built that stage. sign-off's lines::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL natoma_bdm (not signed off): 1 passed; ...   (make slack-pre-antenna: slack on the routed database
        before its antenna rounds, PASS slack 42 of 42 items)

The own checks, reports and view checks::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm/synth.v)
    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm/final.odb)
    CHECK trunk_func PASS T_IN_tap=1.068 T_BUF_tap=1.136 T_TRL_tap=0.782 T_OUT_tap=0.797 clk_core_skew_slow=0.461
        clk_core_insertion_slow=2.502 clk_cfg_offset_slow=0.021 clk_core_skew_fast=0.296 clk_core_insertion_fast=1.139
        clk_cfg_offset_fast=0.016
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.460 scan_clk_skew_fast=0.296
    CHECK idle_ratio PASS idle 5.9524 mW, workload 75.4531 mW, ratio 7.89 % (... 260120 of 260120 pins annotated, 100.00 %)
    CHECK ir_em PASS VDD drop 0.124%, VSS drop 0.0938%, worst current 32% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations
    check_floorplan: build/natoma_bdm/final.odb meets the floorplan and scan targets
    detour_report: 5 of 84678 nets detoured, 4 with a cell in a channel, 0 with an SRAM pin
    clock_slew: slow worst 159.7 ps at u_history.banks\[2\].u_sram.u_macro/A_CLK over 5934 clock pins
    clock_slew: typ worst 105.9 ps, fast worst 75.4 ps, at the same pin
    CHECK view_gds PASS one top cell, outline 2123.52 x 1592.64 um, 226775 instances of 57 masters
    CHECK view_lef, view_liberty, view_netlist, view_power_netlist, view_spef, view_sdc_func, view_sdc_scan_shift PASS

Then, with the clone's checkout at b02fbca (runs/signoff.csv as this run's --record had rewritten it) and its own
--out::

    signoff run signoff/natoma_bdm.toml --release
    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

runs/signoff.csv holds the natoma_bdm figures that this run's ``--record`` wrote; the natoma_bdm_eco1 rows are route-14's.

2. Runs before it
=================

Two clean-clone runs came first. Each was stopped or failed for a reason that a later commit removed.

==========  ========  =================================================================================================
Run         Commit    Outcome
==========  ========  =================================================================================================
route-15    ef310d2   The first build with synchronizers that sample their pins. It stopped in the first ECO fix pass
                      with a segmentation fault in the antenna repair; its ECO antenna session had stopped the same
                      way and fallen back to jumpers, which left 13 nets over the ratio. The clock balance had
                      destroyed three diodes with their padding nets, so 63 diodes were named up to ANTENNA_66, and
                      the repair, which names a new diode one above the count, found ANTENNA_64 taken. Renumbered 1 to
                      63 on route-15's ECO database, the same repair inserted 14 diodes and returned. Fixed at 0b428ad.
route-16    8ae16d3   Stopped at global route. Its RTL cleared both sides of the output FIFO synchronously, and the
                      bench found the write side, whose clock is gated off during a core reset, keeping its pointer
                      (old words after the release in reset_core, reset_fec, reset_all and counters). Fixed at afc7142:
                      the write side keeps its asynchronous clear.
==========  ========  =================================================================================================

The tool's lines in route-15's first ECO fix pass::

    [INFO GRT-0012] Found 13 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)
    make: *** [Makefile:123: build/natoma_bdm/eco_fix.odb] Error 139

In route-17 the ECO antenna session numbered 82 diodes and repaired with diodes (``eco_antenna: clean after 1 rounds
(jumpers only: 0)``), and each ECO fix pass numbered 111.

3. The SRAM clock pin
=====================

The first ECO fix passes of route-17 read, on the flow's extraction::

    pass 2  clock_trim: clk_core_output_sram_buf, pins +0.056 +0.036 +0.017 +0.009 +0.061 +0.009 ns from target
    pass 3  clock_trim: clk_core_output_sram_buf, pins -0.047 +0.036 +0.017 +0.009 -0.059 +0.009 ns from target
    pass 3  clock_trim: clk_core_output_sram_0_buf_pad155_buf_pad301_buf, 1 stages of about 0.117 ns added
    trunk   FAIL: T_OUT SRAM pins 2.053 to 2.206 ns, plan 2.10 +/- 0.10

The third pass found a pin 0.059 ns early, beyond the trim tolerance of 0.05 ns but inside the band, and added a stage
that it estimated would leave the pin 0.058 ns late. No pass measured the edit; on sign-off's extraction the pin read
2.206 ns. Since b02fbca the last pass trims only pins outside the band, and passes 1 and 2 are unchanged: route-17's
rebuilt passes printed the same lines, and the third made no SRAM edit.

==================================  ================  ===============
Figure                              First fix passes  Since b02fbca
==================================  ================  ===============
T_OUT SRAM pins, slow (ns)          2.053 to 2.206    2.041 to 2.136
clk_core skew, slow / fast (ns)     0.449 / 0.264     0.461 / 0.296
Trunk report                        FAIL              PASS
Setup, slow (ns)                    +0.074            +0.074
Hold, scan_shift fast (ns)          +0.033            +0.033
==================================  ================  ===============

4. The reset change
===================

``make check-reset-domains`` reads the RTL as one flat netlist in functional mode. On release 1.4's RTL (commit d064b20
with eco/eco1/rtl.patch applied) it ends::

    RDC u_axis_out.m_axis_tdata       16 bits   D   <- flops cleared by fifo_rd_rst_n
    RDC u_counters.count_bursts       32 bits   D   <- flops cleared by core_rst_n, flops cleared by rst_core_n
    RDC u_regs.loop_gain               3 bits   D   <- flops cleared by cfg_rst_n, flops cleared by rst_cfg_n
    CHECK reset_domains FAIL 401 registers, 17 blackboxes, 3 reset pins, 136 findings

and on the present RTL ``CHECK reset_domains PASS 401 registers, 17 blackboxes, 3 reset pins, 0 findings``. The 136
findings include both cases of design review RS-1 and RS-2, the traceback, and registers without a reset in every region.
The bench (``make bench``, 18 of 18) checks the ports, the counters and LOOP_GAIN at the edges that interface section 6
gives; with a bench of those rules, a scratch copy of the RTL with each edge moved by one (three-stage and asynchronous
synchronizers, ports, counters and registers clearing a cycle early or late, the closing request and the traceback's view
of the decoder reset a cycle early or late) was refused. That fault run was made once, on the RTL before the read side's
synchronous clear, and is not in the project.

The flow's own constraint check in CI listed the synchronizers' first-stage D inputs as unconstrained endpoints, since an
asynchronous reset pin launches on no clock; sign-off's constrained check passed them. The CI check now accepts such an
endpoint only with its reset pin's maximum-delay bound (commit e01843d).

5. Repeatability
================

route-18 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a second fresh clone at b02fbca, started at 05:04.
Checksums of a DEF and a netlist written from each stage's database (``make stage-digest``; compared with
``scripts/compare_digests.sh``)::

    route-18 against route-17, synthesis to route: CHECK repeat PASS: 17 items equal
    route-18 against route-17, ECO stage to final: CHECK repeat PASS: 19 items equal

So one ``make signoff`` at b02fbca rebuilds route-17's final database, including the ECO fix passes that route-17 built
again after its first sign-off. route-18's own sign-off and checks had not ended when this release was made; their
results are not recorded.

6. Stages
=========

Times are the ends of each stage's log, at eight threads, with a second build beside it from 05:04.

================================================================  ======
Stage                                                             Ended
================================================================  ======
Synthesis, floorplan, scan replacement, power grid                02:58
Global placement with scan stitching                              03:03
Placement                                                         03:10
Clock tree and scan-shift hold                                    03:15
Global route                                                      03:19
Detailed route with antenna rounds                                03:42
ECO stage: func, scan_shift, antenna rounds                       04:11
First ECO fix passes, hold, finish, views                         04:44
First sign-off, own checks, reports                               05:07
ECO fix stage again, three passes                                 05:24
Hold stage, both modes; finish and views                          05:29
Sign-off                                                          05:48
Own checks, pre-antenna slack, reports                            06:03
================================================================  ======
