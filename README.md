# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states jointly with the
data decisions, two bursts at a time, on two add-compare-select units (ACS_UNITS = 2, one symbol per eight clk_core cycles).
Survivor history goes to six 256x64 SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it
and sends soft I/Q with hard decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop
gain and step cost and reads the counters.

The shipped block is **release 1.4**, the **ECO revision** (ID 0x4E420101, with the STALLS counter at 0x24; interface
description section 4.2). It is the database of the first functional ECO, made by a scripted stage on the base's final
database. The base is the **release 1.3** design (ID 0x4E420100, no STALLS) as the flow now rebuilds it, exactly, from the
released files. Run `route-14`, one uninterrupted `make signoff` in a clean clone at commit 81da946, rebuilt that base
from synthesis to GDS (65,393 synthesized cells, ten SRAMs) and signed it off, made the ECO on it and signed that off with
its own configuration, and both ended **SIGNOFF PASS** with every own check and view check passing (runs/route-14.rst).
`signoff run --release` on both databases ended SIGNOFF PASS. The hand-off views are built from the ECO's database.

Release 1.3 (run `route-10`, commit d12e5a3, runs/route-10.rst) is the previous signed-off block. Its database is not the
ECO's start: since then the flow's legalization order, hold stage and clock trims changed so that the base rebuilds the
same database every time (runs/repeat-1.rst), and that rebuilt base is the one signed off in route-14.

![Placed cells of natoma_bdm by region, with the clk_core trunk](runs/natoma_bdm_layout.png)

The picture (the ECO's database of run `route-14`, `make picture BUILD=build/natoma_bdm_eco1 CHECKS_ONLY=1`) shows the burst buffer column at the north-west and the history column at the
north-east, each macro over its own 70 um channel, which holds only the macro's read registers, pin drivers and the cells
that serve them, and the cells coloured by region (input, burst buffers, trellis, history, output, registers). The clk_core
spine runs in black from the south pin, and the heads of the regional trees are drawn in grey.

## Targets and results

Unless the run column says otherwise, the figures come from the ECO's database of run `route-14`, the shipped block, by
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone at commit 81da946 (runs/route-14.rst). Rows marked
"base" come from the same run's base database, where the figure is made for the base only. Release 1.3's figures (run
`route-10`) are in runs/route-10.rst. Runs are listed in `runs/index.rst`, and sign-off's figures of both databases are in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 16.5 Msymbol/s (N = 2, one symbol per 8 cycles) | 16.63 Msymbol/s | `route-14` bench `workload` (patched copy) |
| Mixed lengths (bench mixed case) | stated in specification 5.3 | 13.57 Msymbol/s (model 13.57) | `route-14` bench `mixed` |
| ACS units | 2 to 4 accepted, nearest the planned size | 2 | specification section 1 |
| Synthesized cells | about 32,000 planned; sign-off holds at most 1.5 x 64,000 | 65,498 (base 65,393); size check passes | `route-14` sign-off |
| Outline, 4:3 at 52% start | die area at most 3,382,003 um2 | 2,123.52 x 1,592.64 um, 3,382,002.9 um2; goal passes | `route-14` |
| Utilization over the core (cells and macros) | | 58.6% | `route-14` floorplan check |
| Testbench runs | 12 pass | 12 pass, and the ECO's STALLS cases | signoff `bench` |
| Mutants | 26/30 and 14/20 | 29/30 and 18/20 (3 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Same files, same database | every stage equal | synthesis to final: 17 and 19 checksums equal between clean builds; the ECO's stages equal between two builds | runs/route-14.rst section 3 |
| ECO's own goals: cells added, removed, resized, moved; nets rerouted | 800, 600, 10, 10; 1,500 | 580, 428, 2, 1; 1,402 | `route-14` sign-off `frozen`, `goals` |
| Frozen start: ports, pins, pin order, outline, placement, clock tree | unchanged but the named exceptions | pass (429 placement and 44 clock-tree changes, each named) | `route-14` sign-off `frozen` |
| Global-route overflow | 0 | 0 (global route stops on any overflow) | `route-14` base |
| Detailed-route violations | 0 | 0 | `route-14` sign-off |
| DRC (main rules), LVS | clean | clean | `route-14` sign-off |
| Antenna | no net over the ratio | 0 nets over | `route-14` sign-off |
| clk_core setup, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | +0.248 ns | `route-14` sign-off |
| Hold, func, every corner | >= 0 | +0.069 ns (base: flow's hold stage after the last clock edit +0.051 ns) | `route-14` sign-off, `reports/eco_hold_func.txt` |
| Hold, scan_shift, every corner | >= 0 | +0.051 ns (base: flow's hold stage +0.051 ns) | `route-14` sign-off, `reports/eco_hold.txt` |
| Slew and capacitance (Liberty) | none over | none over | `route-14` sign-off |
| Clock-pin slew at typical | <= 150 ps | 100.6 ps (route-10: 93.1 ps) | `route-14` sign-off |
| Port register skew, clk_core | <= 0.5 ns | 0.263 ns | `route-14` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.526 ns slow, 1.099 ns fast | `route-14` trunk report |
| clk_core skew over all regions | <= 0.6 ns | 0.433 ns slow, 0.205 ns fast | `route-14` trunk report |
| scan_clk skew in scan_shift | <= 0.6 ns | 0.433 ns slow, 0.211 ns fast | `route-14` trunk report |
| Built trunk against its plan | taps and leaves as in specification 7.3 | pass in func and scan_shift: flop leaves 2.278 to 2.526 ns, the 33 new flops 2.378 to 2.442 ns, SRAM clock pins 2.093 to 2.150 ns | `route-14` trunk report |
| clk_cfg against the clk_core leaves | within 0.3 ns | 0.060 ns slow, 0.018 ns fast | `route-14` trunk report |
| Static IR drop | <= 2% per rail | 0.175% on the worst rail (VSS) | `route-14` sign-off |
| Power, sustained workload (typical) | | 74.6 mW (base 74.3 mW) | `route-14` sign-off |
| Idle ratio | <= 15% | 7.89% (idle 5.94 mW, workload 75.26 mW, 100% of pins annotated) | `route-14` own check |
| DC electromigration, IR (own check) | limits met | pass: drop 0.133% VDD, 0.175% VSS, worst current 27% of its limit | `route-14` own check |
| Scan shift through every chain | 8 chains | 8 of 8, chain 7 at 762 flops | `route-14` own check |
| TopMetal2 and TM2.bR | no shape | pass: 0 shapes, 0 TM2.bR violations | `route-14` own check |
| SRAM channels hold only their own cells | no other cell | 0 other cells on the final database | `route-14` floorplan check |
| Detoured signal nets after the route stage | | 23 over 2.5 times their half-perimeter and 400 um, 13 with a cell in a channel (route-10: 11 and 9) | `route-14` base, `make detour-report` |
| Clock-pin slew, own report with the SRAM clock pins, every corner | | 169.7 ps slow, 113.3 ps typical, 81.1 ps fast, at a history SRAM clock pin (route-10: 155.2, 99.9, 68.6 ps) | `route-14` `make clock-slew` |
| Four-state reset | no unknown control output | pass on the synthesized and final netlists, 400 cycles, 0 unknown control events | `route-14` own check |
| Hand-off views read back | every view | 8 of 8 pass (GDS, LEF, Liberty x3, netlists, SPEF, SDC x2) | `route-14` `make check-views` on the ECO's views |

## Status

`make signoff` builds the base from a clean checkout and signs it off (`make signoff-base`: the `signoff` command, the
project's own checks, the view checks, sign-off's slack check on the ECO's database before its antenna rounds, the detour
report and the clock-pin slew report), then builds the first functional ECO on the base's final database and signs that
off with its own configuration and the same own checks and view checks on the ECO's database (`make signoff-eco1`). Own
checks run whatever the verdict, and the target fails if any verdict or check failed.

Base runs since release 1.3 (runs/repeat-1.rst):

- The stages up to the route differed between runs of the same files from the first legalization on. The channels'
  residents reached the legalizer's fence groups sorted by their handles, that is in memory-address order. They are now
  kept in the database's order, and two fresh clones of one commit built side by side gave equal DEFs and netlists at every
  stage from synthesis to the route (`make stage-digest`, `make check-repeat`).
- A hold stage follows the ECO fix stage, whose clock trims are the last clock edits. It reads hold on the extraction of
  those edits, repairs data paths in each mode, routes and extracts again (`reports/eco_hold*.txt`). On repeat-1c it read
  func hold +0.012 ns at the fast corner, inserted 11 hold buffers and read +0.051 ns after; sign-off read +0.069 ns in func
  and +0.051 ns in scan_shift.
- The ECO fix stage runs three passes. A net of leaves that are all early or all late with no padding of their own is
  padded or unpadded as a whole, with stages of its driver's master, and a net of wholly late leaves is split between its
  driver and a twin. repeat-1a (commit bda9654), signed off but with the trunk report failing (output-region flops to
  2.615 ns, a history SRAM pin at 2.236 ns), was continued by make from the ECO fix stage through four trials to
  repeat-1c (commit e611694), whose trunk report passes.

The first functional ECO (plan of the change in doc/specification.rst and the interface description) is made by patches in
`eco/eco1/` that `make eco1-source` applies to a copy under `build/eco1`, and by `make eco1`, a scripted stage on the base's
final database: cone copy from the patched copy's synthesis, in which each net that a net of the old multiplexer is proved
to compute is taken from the start (`flow/eco1_match.py`, negative test `make selftest-eco1-match`), scan splice in the
always-on clk_core segment, new leaves one level above the leaves padded into the band, repair on estimates of new and
touched cells, incremental route, antennas and fill, then extraction passes that only measure and send a miss back to the
repair. CI runs the patched copy's function checks (`make ci-eco1`).

Runs of the ECO: eco1-1 (runs/eco1-1.rst) copied the whole read multiplexer and missed the ECO's own goal on rerouted nets
(1,566 against 1,500); eco1-2 (runs/eco1-2.rst) took the proved start nets and met it (1,402), after a first try whose
single proof round let four false pairs through, which sign-off's equiv check caught. The clean-clone runs route-11,
route-12 and route-13 each stopped or failed on something that a later commit removed (runs/route-14.rst, section 2):
route-12's ECO sign-off found no GDS, since the make target asked only for the ECO's final database. route-14 is the
release run.

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report against specification
section 7.3, the idle-power ratio, the IR and current-density check, the TopMetal2 check and the floorplan check on the final
database (`make own-checks`, each with a negative test under `make checks-selftest` or `make check-floorplan-selftest`), and
the floorplan check in CI. The hand-off views are checked by reading each back (`make check-views`, negative test
`make check-views-selftest`).

## Release

**Release 1.4** is the signed-off block: the ECO revision's database of run `route-14`. With the checkout at commit
81da946 (route-14's clone), `signoff run --release` was run on both of route-14's databases, each with its own --out, and ended:

    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS natoma_bdm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode) were built from the ECO's
database by `make signoff` and each read back by the view checks. The base's configuration signs off the start
database that the ECO was made on; it is not shipped.

**Release 1.3** (run `route-10`, commit d12e5a3) was signed off with `SIGNOFF PASS natoma_bdm: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults` and remains buildable from its commit.

## Known weaknesses

Hold margins on route-14's ECO database, as on its base and on repeat-1c: +0.051 ns at the fast corner in scan_shift and
+0.069 ns in func (route-10: +0.029 ns). The hold
stage repairs to a margin of 0.05 ns on the flow's extraction, which read +0.051 ns in both modes after its repair. The worst
clock-pin slew at typical is 100.6 ps (route-10: 93.1 ps), and the own report, with the SRAM clock pins, reads 169.7 ps at
the slow corner at history SRAM 4's clock pin.

The ECO fix stage's third pass makes the last clock edits, which no later pass trims: on repeat-1c it added one stage to an
output-region leaf net on its reading of 2.214 to 2.270 ns, and the trunk report after it read every flop leaf inside its
band (2.278 to 2.526 ns over the output region). The history SRAM branch's spine net was routed over 1,298 um for a span of
598 um in repeat-1a, and over 1,314 um when laid again; the trims make up for it, but the route itself was not improved.

Repeatability was compared at one thread count (8) only, on this machine; another count or another build of the tools
may give another database.

The first ECO, as run in route-14:

- Synthesis maps the new read multiplexer differently from the old, so the cone copy replaced the whole of it in eco1-1:
  570 gates copied and 528 removed for a change of 33 flops and one read leg. Since eco1-2 (runs/eco1-2.rst) the ECO takes
  each cone net that a net of the old multiplexer is proved to compute: 82 of 90 candidates were proved, 483 gates copied
  and 428 removed. Candidates come from 1,024 random words at the cuts and only from the old multiplexer's cone, so an
  equal net elsewhere in the start, or one whose words differ, is not tried.
- The stall event register was placed among the counters at (686, 1395) um, not beside the west port registers as the plan
  of the change puts it; its path from s_axis_tvalid meets timing there.
- The scan splice comes after the new cells are placed, since the stitch's order needs their places; the plan lists it
  before. The new flops sit between flops of chain 7's always-on clk_core segment.
- The extraction passes' repair branch found nothing to repair in eco1-1, eco1-2 or route-14; it was run once only with
  forced misses on a development database.
- An equivalent point is proved on the two synthesized netlists and taken in the layout by its driving instance's name; a
  gate that the flow had removed would be copied instead (none was). Sign-off's equiv check proves the result.

The route stage leaves 23 signal nets over 2.5 times their half-perimeter and 400 um on route-14's base (as on repeat-1c),
13 of them with a cell in a channel (route-10: 11 and 9, route-7: 89). Their classes were read on route-10 (read register
outputs of history macros 4 and 5, and nets driven by repair buffers) and not again since. Buffers that serve only a channel's own cells count as
the channel's cells, which widens the plan's list (read register, tie cells, hold buffers); moving them out piled them beside
and below the history column in route-8a and route-8b.

The last mutant draw left three mutants alive, none with an effect at a port:

| Mutant | Why it survives |
|---|---|
| `bdm_burst_buffer.v:127`, buffer 3 read enable stuck at 1 | the extra reads repeat the last address, so the registered word does not change |
| `bdm_sram_256x64.v:46`, history read flag stuck at 1 | the macro holds its output, and the word is taken only the cycle after a real read |
| `bdm_history.v:71`, second free macro | slot 1's grant comes one cycle late only when slot 0 asks in the same cycle, at least six cycles before slot 1 needs it |

The ECO's patched copy has its own draw in CI. It leaves the same three alive. Scheduler mutant 107 (the rank compare at
buffer 1), which the base's bench catches only in its reset_fec run, slipped through once the ECO bench's STALLS reads moved
that run's timing; a third order round (eco/eco1/tb.patch) now holds two waiting bursts in buffers 3 and 1 and catches it.

What sign-off's own notes on the signed-off run say, in plain words:

- The rtl check (the RTL against the synthesized netlist) proves 20,031 of its 20,258 compare points. The other 227,
  u_nco's extended products among them, rest on 20,000 random cycles, not on a proof. It compares with scan_en and
  scan_mode at 0 only, and leaves the scan outputs out.
- Density was not checked, and the kit's extra DRC rules were not run (sign-off leaves them out above 10,000 cells). The
  SRAM macros are black boxes to DRC and LVS.
- Glitch power is left out of the power figures, because the activity comes from a simulation without cell delays.
- IR drop is static, with ideal supplies on the TopMetal1 pins.

Other weaknesses:

- The flow reads the kit's newer cell models, which time the survivor loop about 0.2 ns worse than sign-off's, so repair
  there is pessimistic.
- The reset sweeps across the clk_cfg and clk_core transfers place one assertion in each clk_core cycle, with the input
  otherwise idle and a bus master that abandons its transfer when rst_cfg_n falls.
- Scan capture mode is not timed.
- The macros' BIST ports are tied inside their wrappers, so the chip can test the SRAMs only through traffic.

## RTL freeze

The RTL is frozen at commit d9c6472 with ACS_UNITS = 2. Its synthesis gave 66,615 cells in 0.817 mm2 of cell area beside
0.842 mm2 of macros (run `place-10`). The outline is fixed in the flow settings at 632 die steps, 2,123.52 x 1,592.64 um
(3,382,002.9 um2, under the 3,382,003 um2 goal), which the 52% rule with 13% for scan gave for the first N = 2 synthesis; the
floorplan reports 53.0% with scan for the frozen RTL. Later RTL changes need a reason from a report, a review or a failing
test.

## Tools

The project needs Yosys (with read_slang built in), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, the flow through placement with its checks (the floorplan check on the global placement and on the placed block, with its negative test), the early sign-off, and the first ECO's function checks on its patched copy (`make ci-eco1`) |
| `make bench` | the bench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, placement |
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route with antenna rounds, ECO (clock balance on the extraction, repair, a scan_shift hold pass, antenna rounds), the ECO fix stage (slew buffers and clock trims in three passes on extractions), the hold stage (hold on the last clock edit's extraction, one pass a mode), final database |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF at slow and fast, one SDC for each mode; `make check-views` reads each back |
| `make signoff` | everything from a clean checkout: `make signoff-base` (the base, `signoff run`, the own checks, the view checks, `make slack-pre-antenna`, `make detour-report`, `make clock-slew`), then `make signoff-eco1` (the first ECO on the base's final database, `signoff run signoff/natoma_bdm_eco1.toml`, the same own checks, clock-pin slew and view checks on the ECO's database) |
| `make eco1-source`, `make eco1` | the patched copy under `build/eco1`; the ECO's synthesis, netlist comparison, layout stage, extraction passes and final views under `build/natoma_bdm_eco1` |
| `make ci-eco1` | the patched copy's function checks (lock, design, bench, coverage, mutants), the STALLS wrap bench with its negative test, and the equivalent-point proof's negative test |
| `make eco1-frozen` | writes the ECO's frozen exceptions (`signoff/natoma_bdm_eco1.frozen.toml`) from its cell report |
| `make stage-digest`, `make check-repeat REPEAT_DIGEST=...` | checksums of every stage's DEF and netlist up to the route, and their comparison with another build's (negative test `make selftest-repeat`) |
| `make stage-digest-late`, `make check-repeat-late REPEAT_LATE_DIGEST=...` | the same for every database after the route, to the final one |
| `make selftest-eco1-match` | the ECO's equivalent-point proof must refuse a forced false pair and a pair that rests on it (run in `make ci-eco1`) |
| `make picture` | the layout picture above from the final database |
| `python3 -m model.bdm_model` | self-test of the reference model |
| `python3 model/scheduler_model.py` | the cycle-level scheduler model behind the rates of specification section 5.3 |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the models |

The build folder `build/` holds every result and is never committed.

## Documents

The specification (`doc/specification.rst`) holds the design, arithmetic, schedule, clock trunk plan with the built trunk
beside it, floorplan and budgets. The interface description (`doc/interface.rst`) holds the ports, beat formats, register map,
resets and the outcome of requests that meet on one resource. The integration notes (`doc/integration.rst`) give the pins,
clocks, budgets, power straps, scan and what the chip top must provide. The design review (`doc/design_review.rst`) lists each
review finding with its cover.
