=====================================================
Run route-7: One Uninterrupted Run from a Clean Clone
=====================================================

1. Run
======

route-7 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the repository at commit 036802b, with
an empty build folder, started once and not restarted. Stage ends (wall clock, from the build products)::

    synthesis        1 min       global route    21 min       finish and views       4 min
    floorplan to pdn 1 min       detailed route  32 min       signoff run           12 min
    placement        6 min       ECO, func pass  16 min       own checks             9 min
    clock tree       5 min       ECO, scan_shift  8 min
                                 ECO antennas     8 min       whole run        2 h 01 min

The whole run peaked at 7.4 GB of memory. The flow files at 036802b are those of every later commit of this record
(dd8eb1f, reverted by 8630e26, is the trial of section 4).

2. Result
=========

``signoff run --record`` ended::

    SIGNOFF PASS natoma_bdm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure that sign-off records came out equal to run route-6's (runs/signoff.csv did not change: setup +0.168 ns, hold
+0.052 ns, 74.1 mW, 65,393 cells, 4.82 m of wire), and so did the trunk report to the last digit. route-6 had been assembled
from route-5's placement with a restart in the ECO (runs/route-6.rst); route-7 shows that the committed flow rebuilds that
database from nothing, on eight threads where route-6's tree and route stages ran on six.

The flow's own readings on the way: at global route setup -0.69 ns (TNS -21.3 ns) and hold +0.05 ns on estimates; on the
route's extraction -0.19 ns and -0.02 ns; after the functional ECO pass -0.16 ns (one scan input, below) and -0.01 ns; after
the scan_shift pass hold +0.05 ns. The ECO's clock balance printed the same lines as in route-6 (8 leaves upsized, 137 stages
of padding in two rounds).

The project's own checks (run by ``make signoff`` after the verdict) and the view checks::

    CHECK x_reset PASS 400 clk_core cycles checked, 0 unknown control events (build/natoma_bdm/final.v)
    CHECK scan_shift PASS 8 of 8 chains shift at their length (build/natoma_bdm/final.odb)
    FAIL: T_OUT flop leaves 2.329 to 2.588 ns, plan 2.40 +/- 0.15
    CHECK trunk_func FAIL 1 faults, ... clk_core_skew_slow=0.557 clk_core_insertion_slow=2.588 ...
    CHECK trunk_scan_shift PASS scan_clk_skew_slow=0.558 scan_clk_skew_fast=0.292
    CHECK idle_ratio PASS idle 5.5115 mW, workload 74.7832 mW, ratio 7.37 % (... 100.00 %)
    CHECK ir_em PASS VDD drop 0.137%, VSS drop 0.225%, worst current 26% of its limit
    CHECK topmetal2 PASS 0 shapes, 0 TM2.bR violations

All 8 view checks passed. make ended with status 2 because the trunk check failed; that item stays open in signoff/pending.

3. Release run
==============

``signoff run signoff/natoma_bdm.toml --release --out build/signoff-release`` on the same database, with the checkout at
036802b, ended::

    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against runs/signoff.csv as the sign-off run above had written it (unchanged from route-6).

4. Trunk: a fourth attempt, taken back
======================================

The trunk's one fault is T_OUT's leaves clk_core_output_gated_l1_7 and l1_8 (history read and write registers at about
(1,240, 790) um), whose sinks reach 2.588 and 2.568 ns. Both sit behind a padding buffer that cts.tcl placed on placement
estimates, under the level-2 net clk_core_output_gated_l2_1 (eight loads over 536 x 430 um). On the route's extraction they
were 2.65 and 2.63 ns; the ECO upsized them, which loads the padding buffer, and the ECO route brought them to 2.59 and 2.57.
A trial on the pad buffers alone (buf_4, buf_8 and buf_16 in place of buf_2, on the final parasitics) gave at best 2.53 ns.

Commit dd8eb1f let the ECO take such a padding buffer out where the leaf's sinks stay inside the window, gave a late leaf and
every cell above it no room for padding, and let the top-up padding rounds add only whole stages (in route-6 every T_TRL leaf
above 2.53 ns carried a stage from the top-up round). It ran on a copy of route-6's routed database (same route as route-7),
from the ECO to sign-off:

- A first version without the room rule removed both buffers, and the padding put them back: on the route's parasitics the
  leaf's input net has no node for its new pin and reads early. T_OUT went to 2.610 ns.
- With the rule, the trunk report passed in both modes: T_OUT flop leaves 2.332 to 2.516 ns, T_TRL 2.286 to 2.475 ns (was
  2.550), clk_core skew 0.495 ns slow and 0.292 fast, insertion 2.516 ns, scan_clk skew 0.495 ns.
- Sign-off failed on two items that route-7 passes::

      fail setup/func/slow_1p08V_125C: -0.12093 ns (at least 0), scan_lockup_u_gate_output_u_cell/Q to u_out_fifo.entries[2][22]_reg/SCD
      fail slew/func/typ_1p20V_25C: 170.3 ps (at most 150), u_history.tracer_rdata[41]_reg/CLK; 2 of 5887 pins over

The slew miss: the two leaves, now buf_16 directly on clk_core_output_gated_l2_1, and that net's new route took its typical
capacitance from 0.240 to 0.289 pF. A third leaf on the same net, clk_core_output_gated_l1_10, drives eight sinks spread over
279 x 382 um (the cluster left over by the bisection in the open core); its far sinks had 146.6 ps in route-6 and route-7,
3.4 ps under the limit, and the slower input took them to 170 ps.

The setup miss: net30139, a repeater net on the scan path from the output region's lockup latch to the output FIFO, is routed
1,931 um long for a half-perimeter of 325 um in the route stage (0.35 pF at the slow corner; the same in route-6 and route-7).
In route-6 and route-7 the ECO's antenna round put a diode on it and routed it again, to 0.065 pF, and sign-off reads that
path at +0.51 ns. In the trial the antenna round left it alone, and the detour gives -0.12 ns.

A third variant ran the same way on a copy of route-7's routed database: the bypassed leaves were set to sg13g2_buf_4 rather
than upsized, so that the level-2 net took about the pin load of the padding buffers it lost. It was worse on every count:
T_OUT's flop leaves reached 2.559 ns (trunk report FAIL, 1 fault; skew 0.537 ns slow), clock-pin slew at the same sinks
165.2 ps, and setup -0.140 ns at the same SCD pin (SIGNOFF FAIL on slack, clocks and record). It was not committed.

A compaction of the leaf clusters in cts.tcl (sinks moved or swapped between neighbouring clusters of one zone while that
lowered their squared distances to the cluster centres, with the count of clusters kept) was tried at the tree stage only,
on route-7's placement. It cut the largest leaf span of T_OUT's open core from 662 to 635 um and the trellis's from 335 to
301 um: too little to take the outliers out, since the clusters are full at the fanout of 8. It was not committed.

Commit 8630e26 reverts dd8eb1f. This was the fourth attempt at the trunk band (route-4 placement padding, route-5 the ECO's
balance, route-6 channel-aware trees); the fault stays listed with route-7's figure. The cause is now placed in the tree's
shape rather than in the ECO: the l2_1 subtree has leaves that are late behind padding and a leaf at the clock-slew limit, so
any change at l2_1 breaks one limit or the other. The next step is in cts.tcl: clusters of the open core that stay compact
(no leaf spanning 660 um), after which the ECO's bypass can be tried again.

5. A weakness found on the way
==============================

Setup at +0.168 ns depends on the antenna round's reroute of net30139 above. In route-7's route, 89 signal nets are routed
more than 2.5 times their half-perimeter and longer than 400 um (net29165: 2,651 um for 765 um). net30139 runs from a
repeater inside the channel under u_history.banks[4] (at (1,509, 643) um, the channel opens only at its west mouth) to one in
the open core under banks[5]; the route leaves the channel by its mouth and comes back.

A probe on a copy of route-7's routed database removed the wires of the 97 such nets at the ECO's incremental route (same
ECO otherwise) and let the ECO route them again. They came back with the same detours: net30139 at 0.348 pF, and 83 nets still
over the threshold after the functional pass, whose extraction read setup -0.18 ns and TNS -1.10 ns (route-7: -0.16 and
-0.45 ns). The probe was stopped there and not committed. net30139's detour follows from a repeater that placement repair
put inside an SRAM channel, and a count on route-7's route finds a cell pin inside an SRAM channel on 83 of the 89 detoured
nets (none of them has an SRAM pin). A fix belongs in placement (keeping repair buffers of nets that leave a channel out of
it). The README lists this as a weakness.

Why the ECO's repair does not mend it: at the ECO, repair_design resizes the repeaters on that path, so the nets count as
changed and are timed on placement estimates (short), and the setup repair then finds no violation. Routed again, the net
takes its detour back, and the ECO's own extraction reads -0.16 ns at that SCD pin.
