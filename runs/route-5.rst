==================================================
Run route-5: Whole Run from the Constant Cleanup
==================================================

1. Run
======

route-5 ran ``make signoff`` on eight threads in a clean clone at commit 6735bbc, from synthesis (with the constant cleanup of
commit f3d8cb8) through the route stage. The ECO stage and everything after it ran at commit 3a01801, which brought the clock
balance on extracted parasitics, the scan_shift hold pass and diode antenna rounds: make was stopped once the route stage had
written its database and extraction, and started again, so that only the ECO and later stages ran from the new scripts. The
clock tree is the one of cts.tcl before commit f2e83bc (clusters by location only).

2. Route
========

Global route ended without overflow. Detailed routing ended with 0 violations, and three antenna rounds cleared all 37 nets.
On the route's own extraction the flow read setup -0.33 ns and hold -0.43 ns. The clock leaves spread from 1.85 to 3.64 ns
at the slow corner: the SRAM read registers in the history channels (u_history.banks[3] to [5], rdata bits 32 to 42) came
last, on clusters whose nets run from one channel into another through the column's west mouths, as in eco-3.

3. ECO
======

The functional pass upsized 76 late leaf drivers and padded 218 buffer stages in three rounds::

    clock_eco: leaves before, 1.892 to 3.636 ns over 5834 pins, clock-pin slew up to 441 ps
    clock_eco: leaves padded, 2.081 to 3.673 ns over 5834 pins, clock-pin slew up to 376 ps

It then repaired 164 slew and 4 fanout violations, setup and hold (81 hold buffers), added 336 cells and rerouted 570 nets with
0 violations; on its extraction the flow read setup -0.08 ns and hold -0.02 ns. The scan_shift pass inserted 25 hold buffers
and read hold +0.05 ns. The antenna session found 12 nets, inserted 23 diodes and was clean after one round: diode placement
did not stop the tool on this database, which had lost no cells.

4. Sign-off
===========

``signoff run`` ended SIGNOFF FAIL with 24 checks passing (drc, lvs, ir at 0.19%, power 78.96 mW, equiv, gatesim, crossings
and the rest). The antenna and slack checks failed only because their pending rows had nothing left to cover: no net is over
the antenna ratio, and setup (+0.10 ns, func, slow), hold (+0.023 ns, scan_shift, fast) and every other slack item pass.
record failed because setup, power and wire length moved from the recorded route-4 figures. Open::

    fail slew/func/slow_1p08V_125C: 36 pins over; worst _080212_/A 3.122 ns (at most 2.507)
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.61643 ns (at most 0.5), u_history.write_data[28]_reg/CLK at 2.91, mean 2.293
    fail slew/func/typ_1p20V_25C: 284.58 ps (at most 150), u_history.banks[1].u_sram.rdata[52]_reg/CLK; 8 of 5887 pins over

The slew miss is u_traceback.u_out_rotate.u_sincos.mirror[3] again: synthesis no longer drives it from a tie through an
inverter, but from ties through a nor, a nand and an xor, in a cone of 279 gates that depend only on tie cells. Repair
leaves constant nets alone. Commit 8078048 gives every load of such a cone a tie cell of its value in the ECO.

make stopped after the failed verdict, so the own checks did not run on this database; the Makefile now runs them whatever
the verdict. route-5 is not the run that is kept: route-6 has the channel-aware clock trees.
