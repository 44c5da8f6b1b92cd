=========================================================
Run route-4: Full Block at ACS_UNITS = 2 to Sign-off
=========================================================

1. Run
======

route-4 takes the frozen RTL from synthesis to GDS and sign-off in a clean clone of the repository, on eight threads. It
started at commit 680087e (read registers under their SRAM pins, SRAM input buffers, corner-true parasitics, antenna rounds,
straps clear of the mouths, the trunk built to its plan). Stages were rerun as fixes landed, each from the stage that
changed, through commit 59b9596 (global route), the ECO's own session for antennas and the finish stage's patch cleanup. The
run was not one make invocation: make was restarted after each fix.

2. Global route
===============

The first global route left 2 overflows, then 35 with Metal3 at 0.45, all in the gcells of the first strap inside a
channel. The read registers now sit in the channels, so every channel net runs past that strap, whose via stacks to the
rails take tracks on every lower layer. The stacks under that strap were taken out (570 vias) and Metal5's adjustment set to
0.05, which left one track over at Metal3 0.40; 100 congestion iterations then routed without overflow.

3. Route and ECO
================

Detailed routing ended with 0 violations, and two antenna rounds cleared all 28 nets. On the route's own extraction the flow
read setup +0.03 ns and hold -0.05 ns at the slow and fast corners. The ECO replaced 138 tie-fed inverters and buffers by
524 tie cells, added 577 cells, kept 85,967 in place and rerouted 329 nets with 0 violations. Its antenna round stopped with
a segmentation fault in OpenROAD's diode placement::

    [INFO GRT-0012] Found 11 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

It stopped the same way in a fresh session on the saved database, and jumper-only rounds fixed none of the 11 nets, which
are open. The finish stage removes 114 Metal5 landing patches that the stack removal had left without a via.

4. Sign-off
===========

The whole sign-off run gave the results below. Setup is met with margin, where route-2 missed by 0.64 ns.

=========================================  ================  ==================
Figure                                     route-2 (N = 4)   route-4 (N = 2)
=========================================  ================  ==================
Setup, func, slow                          -0.64 ns          +0.31 ns
Hold, func, fast                           +0.05 ns          +0.06 ns
Hold, scan_shift, fast                     +0.05 ns          -0.12 ns (1 pin)
Slew pins over the Liberty limit           335               36 (one net)
SRAM output load, worst                    79 fF (eco-1)     11 fF
Antenna nets over the ratio                0                 11
=========================================  ================  ==================

The run (``signoff run --record``, which wrote runs/signoff.csv) ended SIGNOFF FAIL with 24 checks passing: design, size,
bench, placement, structure, grid, parasitics, corners, crossings, equiv, macros, mutants, constrained, sdc, exceptions,
coverage, gatesim, power (77.1 mW), routing, ir (0.24% on VDD, 0.14% on VSS), lvs, drc, goals and rtl. Slack, clocks and
electrical failed and antenna was open::

    fail hold/scan_shift/fast_1p32V_m40C: -0.11932 ns (at least 0), rst_fec_n to u_traceback.u_fec_sync.stage1_q_reg/D
    fail slew/func/slow_1p08V_125C: 36 pins over; worst _081283_/B 2.95 ns (at most 2.507)
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.55588 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 282.38 ps (at most 150), u_history.banks[2].u_sram.rdata[38]_reg/CLK; 12 of 5887 pins over

The same database under ``signoff run --release`` ended SIGNOFF FAIL with 25 checks passing and antenna, slack, clocks and
electrical failed.

The project's trunk report failed on the routed trunk (specification section 7.3): clk_core skew 1.08 ns at slow and 0.64 ns
at fast, against 0.6 ns.

5. Open
=======

The scan_shift hold miss is a port input (rst_fec_n) into its synchronizer, which the ECO does not see because it repairs
the flow's constraints only. The slew miss is a sine-table net that synthesis drove from a tie through an inverter, which
repair leaves alone as a constant; synthesis leaves no such net since commit f3d8cb8. The clock misses come from the read
registers in the history channels, which hang at the end of long leaf nets. Each is listed in signoff/pending.
