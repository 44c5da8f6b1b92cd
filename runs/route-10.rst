=====================================================
Run route-10: SRAM Clock Pins in Their Band
=====================================================

1. Run
======

route-10 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the repository at commit d12e5a3,
with an empty build folder, started once and not restarted. It took 1 h 33 min of wall clock; memory was not measured.

``signoff run --record`` ended::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks and the view checks::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm/final.odb)
    CHECK trunk_func PASS T_IN_tap=1.076 T_BUF_tap=1.145 T_TRL_tap=0.784 T_OUT_tap=0.788 clk_core_skew_slow=0.462
        clk_core_insertion_slow=2.523 clk_cfg_offset_slow=0.033 clk_core_skew_fast=0.251 clk_core_insertion_fast=...
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.462 scan_clk_skew_fast=0.250
    CHECK idle_ratio PASS idle 5.6165 mW, workload 74.6796 mW, ratio 7.52 % (... 100.00 %)
    CHECK ir_em PASS VDD drop 0.132%, VSS drop 0.215%, worst current 24% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations
    check_floorplan: build/natoma_bdm/final.odb meets the floorplan and scan targets
    detour_report: 11 of 84635 nets detoured, 9 with a cell in a channel, 0 with an SRAM pin
    clock_slew: slow worst 155.2 ps at u_history.banks\[1\].u_sram.u_macro/A_CLK over 5901 clock pins
    clock_slew: typ worst 99.9 ps at u_history.banks\[1\].u_sram.u_macro/A_CLK over 5901 clock pins
    clock_slew: fast worst 68.6 ps at u_history.banks\[1\].u_sram.u_macro/A_CLK over 5901 clock pins

Sign-off's slack check on the ECO's database before its antenna rounds (``make slack-pre-antenna``, own --out) read
setup +0.367 ns and hold +0.054 ns.

All 8 view checks passed, and make ended with status 0: for the first time every own check passed in the same run as
sign-off.

The run changes only the ECO and the ECO fix stage against route-8 (commit 68aae6b). Synthesis, placement, the clock tree
and routing run the same files; they do not repeat route-8 exactly (section 4).

2. The miss it closes
=====================

Route-8's trunk report found the six history SRAM clock pins at 2.160 to 2.364 ns against the plan's 2.10 +/- 0.10 ns at
the slow corner. The tree builder hangs each region's SRAM clocks on one root buffer beside the region's gate, which drives
a buffer at the mouth of each SRAM channel, and pads that branch on placement estimates. In the history column the root's
net runs 981 um up the column's west side, which the estimates read fast. On route-8's route extraction every history pin
was late (2.22 to 2.46 ns). The ECO's late-leaf pass took out the one padding buffer right in front of each late mouth
buffer, judged against the flop window of 0.15 ns, and upsized the mouth buffers to buf_16, whose 16 fF inputs load the
long net further.

The change (flow/clock_eco.tcl, flow/eco_fix.tcl):

- The ECO balances each SRAM branch on its own against the SRAM band. It takes the padding out of the branch and from in
  front of its root, turns each chain of buffers from the root's net to a pin into one buffer (the first of the chain, with
  the mouth buffer's master), and leaves the branch out of the late-leaf pass and the padding rounds.
- The chains hang on a spine of short nets: a chain more than 450 um (the leaf span bound of specification 7.3) from the
  driver of its segment starts a new segment, driven by a buf_8 beside it. The history branch gets one spine buffer, at
  the third macro's mouth.
- Once the padding rounds are done, each chain is padded by whole stages below its first buffer, rounded down. A chain's
  first stage takes the first buffer's master and drives the pin; later stages are buf_2 above it. The first buffer never
  changes, so the spine's nets keep their pins.
- The ECO fix stage runs in two passes (``eco_trim``, then ``eco_fix``), each on the extraction of the database before it.
  The first pass lays again any spine net routed over 1.25 times its span and trims that branch only in the second pass.
  Each pass trims every SRAM pin more than 0.05 ns from 2.10 ns, below its chain's first buffer only: whole stages in or
  out, counted from a padding stage's delay measured on the extraction, or else the size of one buffer of the chain,
  chosen on the timer. It also takes one padding stage out of (or into) any flop leaf more than 0.13 ns from 2.40 ns, on
  the leaf's own net only.

3. Trials on the way
====================

Each trial below ran the ECO and the stages after it on route-8's route database (route-8's clone, commit 68aae6b up to
the route stage), with the ECO files of the moment, and was read with the trunk report on the flow's own final
extraction. None of them is a sign-off run.

- With the chains turned into one buffer by taking out the chain's first buffer, the timer read each mouth buffer with no
  wire in front of it (the far pins about 0.4 ns early), because the root's extraction had no node for the moved pin.
  The chain's first buffer now stays.
- With the root padded in the balance, a stage in front of it read 0.12 ns on the ECO's estimate and 0.20 ns once routed;
  the history pins came 2.20 to 2.33 ns routed against 2.05 to 2.14 ns estimated, and the root's net was laid at 2,441 um
  for its span of 981 um. The root is no longer padded.
- With a trim that also resized a chain's first buffer, the route laid the root's net again at 1,052 um, every history pin
  moved about 0.3 ns, and the trunk report read the history pins at 1.982 to 2.423 ns. The trim now keeps to the nets
  below each first buffer.
- Without the spine, the root's net was laid at 2,229 um by the ECO's route and at 2,230 um when laid again alone, through
  the logic west of the column, and its far pins were later than the band before any padding. The spine followed.
- With the spine (the ECO files of commit 783aa2e), every SRAM pin came inside its band (T_BUF 2.043 to 2.145 ns, T_OUT
  2.078 to 2.116 ns), but four T_OUT flop leaves ended at 2.59 ns against 2.55 at most: the level-2 net
  clk_core_output_gated_l2_1, at the column's south end, was laid again by the ECO's route with 0.163 ns of wire delay
  to its far leaf where route-8 had 0.044 ns. The leaf trim followed.
- The ECO fix stage of commit 53b6fc1, run again on that trial's first-pass database, took one padding stage out of each
  of those four leaves and added one to a leaf at 2.27 ns. The trunk report then passed in func and scan_shift (skew
  0.478 ns, insertion 2.521 ns at the slow corner), sign-off's timing group passed (setup +0.359 ns, hold +0.021 ns at the
  fast corner, buffers[0]'s write address into its SRAM) and the floorplan check passed on the final database.

Two clean runs were started and stopped on the way, each as soon as a trial showed that its ECO files fell short: one at
commit 325f2b9, stopped in placement, and one at commit 783aa2e, stopped at the end of its ECO's antenna rounds.

Run route-9, a clean run at commit 53b6fc1, was stopped in its last stage. Its ECO laid the history spine straight (625 um
for a span of 605 um, and 400 um for 392 um) and left the history pins at 1.920 to 2.268 ns, but its ECO fix stage took
out, in each late chain, the stage with the largest delay, which was the pin's driver: that left a buf_2 on the pin's
channel wire, and the second pass read the three far pins later (up to 2.355 ns) with 502 ps of slew at the slow corner.
Commit d12e5a3 keeps the driver, takes out the stages above it, and gives any pad that drives a pin the chain's first
buffer's master again. Its ECO fix stage, run again on route-9's ECO database (both passes and the finish stage, by hand,
not a sign-off run), ended with the trunk report passing in func (T_BUF SRAM pins 2.119 to 2.147 ns, T_OUT 2.067 to
2.147 ns, skew 0.459 ns, insertion 2.526 ns) and a worst clock-pin slew at typical of 119.7 ps at
u_history.banks[5]'s clock pin. route-10 was then started from a new clone at d12e5a3.

4. Results
==========

The ECO's log gives the two SRAM branches as the stages left them (slow corner; the ECO's readings are on its estimates, the
ECO fix stage's on the extraction it reads):

=========================================  ======================  ======================
Step                                       T_BUF SRAM pins (ns)    T_OUT SRAM pins (ns)
=========================================  ======================  ======================
route stage's extraction, before the ECO   1.908 to 1.937          2.059 to 2.181
ECO, balanced, estimate                    2.000 to 2.111          2.024 to 2.098
ECO fix pass 1, on the ECO's extraction    1.999 to 2.023          2.030 to 2.388
ECO fix pass 2, on pass 1's extraction     2.119 to 2.153          2.039 to 2.397
trunk report, sign-off's extraction        2.119 to 2.144          2.061 to 2.149
=========================================  ======================  ======================

The first pass found the history root's net laid at 905 um for a span of 605 um and laid it again (909 um), so that
branch was trimmed in the second pass only: one to three padding stages came out of each of four late chains and one
went into an early one, each counted from the stages' delays on the extraction. The four T_BUF chains took one stage each in
the first pass. No flop leaf was more than 0.13 ns from 2.40 ns in either pass, so the leaf trim made no edit.

Before and after, against route-8 (release 1.2):

=================================================  =====================  =====================
Figure                                             route-8                route-10
=================================================  =====================  =====================
Setup, slow corner (sign-off)                      +0.346 ns              +0.367 ns
Setup before the ECO's antenna rounds              +0.343 ns              +0.367 ns
Hold, fast corner, func / scan_shift (sign-off)    +0.067 / +0.052 ns     +0.029 / +0.029 ns
Clock-pin slew at typical (sign-off)               97.0 ps                93.1 ps
Clock-pin slew, own report, slow / typ / fast      144.3 / 100.1 / 73.8   155.2 / 99.9 / 68.6 ps
clk_core skew, slow / fast                         0.482 / 0.249 ns       0.462 / 0.251 ns
clk_core insertion, slow / fast                    2.491 / 1.101 ns       2.523 / 1.126 ns
T_BUF SRAM clock pins, slow                        2.009 to 2.047 ns      2.119 to 2.144 ns
T_OUT SRAM clock pins, slow                        2.160 to 2.364 ns      2.061 to 2.149 ns
Flop leaves, slow                                  2.288 to 2.491 ns      2.279 to 2.523 ns
Trunk report                                       1 fault                pass, func and scan_shift
Detoured nets after the route stage (channel)      25 (9)                 11 (9)
Cells in the SRAM channels, final database         0                      0
IR drop, worst rail                                0.14%                  0.215% (VSS)
Power, workload, typical                           74.0 mW                74.0 mW
=================================================  =====================  =====================

The detour report lists 11 signal nets over 2.5 times their half-perimeter and over 400 um after the route stage (route-7:
89, route-8: 25), 9 of them with a cell pin in a channel and none with an SRAM pin:

- six read register outputs of history macros 4 and 5 (u_history.bank_rdata[293], [301], [307], [310], [336], [340],
  908 to 1,796 um for 281 to 540 um), the class that route-8's record explains (read register outputs whose loads lie
  across the column);
- three nets driven by placement repair buffers (net28964, net29166, net29806 from wire28972, wire29174 and wire29814,
  832 to 1,557 um for 280 to 472 um), each with a cell pin in a channel;
- u_traceback.u_out_rotate.u_sincos.mirror[3], an xor2_1 with 36 pins (539 um for 207 um), the net that the ECO fix stage
  buffers for slew in every run, and _003437_, a nand2_2 output (408 um for 161 um).

None of the 11 was analysed again for route-10 beyond this list. The route stage's extraction read setup -0.05 ns and the
ECO repaired it to +0.367 ns before its antenna rounds, so setup does not rest on a reroute.

Sign-off's clock-pin slew item (5,887 pins) leaves out the SRAM clock pins, which the own report includes; its worst pin at
typical is u_gate_output.enable_q_reg/CLK (93.1 ps). The own report's worst at every corner is a history SRAM clock pin,
driven by a chain's buf_8 over its channel wire.

Hold at the fast corner fell from +0.052 ns to +0.029 ns. The worst hold path is buffers[0]'s write address register to its
SRAM's A_ADDR[4], in func and scan_shift alike: the burst buffer SRAM clocks now come at 2.12 to 2.14 ns (route-8: 2.01 to
2.05 ns), nearer the plan's 2.10 ns, and the ECO's hold repair ran before the ECO fix stage moved them by its added stage.
It is listed as a narrow margin.

The stages up to the route did not repeat route-8's exactly, with the same files and the same fixed thread count: global
route read TNS -13.78 ns (route-8), -14.37 ns (route-9) and -17.05 ns (route-10), and the route stage's extraction read
setup +0.06, +0.21 and -0.05 ns. The runs shared the machine with other work. The ECO's repair closed route-10's setup to
+0.367 ns.

5. Not run and not met
======================

- The ECO's estimates of new clock nets carry no wire: the three pins on the new spine net read the same arrival to the
  picosecond, and the padding stages that drive a pin read without the channel wire's 75 to 100 fF. The ECO therefore pads
  the SRAM chains on readings that are early, and the ECO fix stage measures and corrects them on extractions. The second
  pass's edits are not measured again before the trunk report.
- A spine net that comes out over 1.25 times its span is laid again once; in route-10 it came out at the same length.
- The leaf trim changes flop clocks after the ECO's timing repair; sign-off's slack check is the only check of its effect.
  In route-10 it made no edit.
- Density and the kit's extra DRC rules were not run, as before.

