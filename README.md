# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states jointly with the
data decisions, two bursts at a time, on two add-compare-select units (ACS_UNITS = 2, one symbol per eight clk_core cycles).
Survivor history goes to six 256x64 SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it
and sends soft I/Q with hard decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop
gain and step cost and reads the counters.

The block is **signed off**: run `route-7`, one uninterrupted `make signoff` in a clean clone at commit 036802b (two hours
on eight threads), took the full-size block (65,393 synthesized cells, ten SRAMs) from synthesis through the planned clock
trunk with channel-aware trees, routing, a two-pass ECO and GDS, and `signoff run --record` on it ended **SIGNOFF PASS** with
28 checks passing, among them slack, clocks, electrical, antenna, drc, lvs, ir, power, equiv, gatesim and crossings, in both
modes at every corner. Setup has 0.168 ns to spare at the slow corner and hold 0.052 ns at the fast. Its figures equal those of
run `route-6`, which had been assembled from an earlier placement. One of the project's own checks is open: the trunk report
finds T_OUT's flop leaves 0.038 ns past their planned band (below and in `signoff/pending`).

![Placed cells of natoma_bdm by region, with the clk_core trunk](runs/natoma_bdm_layout.png)

The picture (run `route-7`, `make picture`) shows the burst buffer column at the north-west and the history column at the
north-east, each macro over its own 70 um channel, and the cells coloured by region (input, burst buffers, trellis, history,
output, registers). The clk_core spine runs in black from the south pin, and the heads of the regional trees are drawn in
grey.

## Targets and results

Unless the run column says otherwise, the figures come from run `route-7`, one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean clone at commit 036802b (runs/route-7.rst). Runs are listed in `runs/index.rst`, and
sign-off's figures of that run are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 16.5 Msymbol/s (N = 2, one symbol per 8 cycles) | 16.63 Msymbol/s | bench `workload` |
| Mixed lengths (bench mixed case) | stated in specification 5.3 | 13.57 Msymbol/s (model 13.57) | bench `mixed` |
| ACS units | 2 to 4 accepted, nearest the planned size | 2 | specification section 1 |
| Synthesized cells | about 32,000 planned; sign-off holds at most 1.5 x 64,000 | 65,393; size check passes | `route-7` sign-off |
| Outline, 4:3 at 52% start | die area at most 3,382,003 um2 | 2,123.52 x 1,592.64 um, 3,382,002.9 um2; goal passes | `route-7` |
| Utilization over the core (cells and macros) | | 58.5% | `route-7` sign-off placement |
| Testbench runs | 12 pass | 12 pass | signoff `bench` |
| Mutants | 26/30 and 14/20 | 29/30 and 18/20 (3 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Global-route overflow | 0 | 0 | `route-7` |
| Detailed-route violations | 0 | 0 | `route-7` route and ECO |
| DRC (main rules), LVS | clean | clean | `route-7` sign-off |
| Antenna | no net over the ratio | 0 nets over | `route-7` sign-off |
| clk_core setup, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | +0.168 ns | `route-7` sign-off |
| Hold, func, every corner | >= 0 | +0.066 ns | `route-7` sign-off |
| Hold, scan_shift, every corner | >= 0 | +0.052 ns | `route-7` sign-off |
| Slew and capacitance (Liberty) | none over | none over | `route-7` sign-off |
| Clock-pin slew at typical | <= 150 ps | 146.6 ps | `route-7` sign-off |
| Port register skew, clk_core | <= 0.5 ns | 0.270 ns | `route-7` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.588 ns slow, 1.160 ns fast | `route-7` trunk report |
| clk_core skew over all regions | <= 0.6 ns | 0.557 ns slow, 0.292 ns fast | `route-7` trunk report |
| scan_clk skew in scan_shift | <= 0.6 ns | 0.558 ns slow, 0.292 ns fast | `route-7` trunk report |
| Built trunk against its plan | taps and leaves as in specification 7.3 | 1 fault: T_OUT flop leaves up to 2.588 ns against 2.55 (open) | `route-7` trunk report |
| clk_cfg against the clk_core leaves | within 0.3 ns | 0.061 ns slow, 0.022 ns fast | `route-7` trunk report |
| Static IR drop | <= 2% per rail | 0.23% on the worst rail | `route-7` sign-off |
| Power, sustained workload (typical) | | 74.1 mW | `route-7` sign-off |
| Idle ratio | <= 15% | 7.37% (idle 5.51 mW, workload 74.78 mW, 100% of pins annotated) | `route-7` own check |
| DC electromigration, IR (own check) | limits met | pass: drop 0.137% VDD, 0.225% VSS, worst current 26% of its limit | `route-7` own check |
| Scan shift through every chain | 8 chains | 8 of 8 | `route-7` own check |
| TopMetal2 and TM2.bR | no shape | pass: 0 shapes, 0 TM2.bR violations | `route-7` own check |
| Four-state reset | no unknown control output | pass on the synthesized and final netlists, 400 cycles, 0 unknown control events | `route-7` own check |
| Hand-off views read back | every view | 8 of 8 pass (GDS, LEF, Liberty x3, netlists, SPEF, SDC x2) | `route-7` `make check-views` |

## Status

`make signoff` chains every stage, the `signoff` command, the project's own checks and the view checks, and runs the own
checks whatever the verdict. Run `route-7` was one such invocation in a clean clone with an empty build folder, started once
(2 h 01 min wall clock, 7.4 GB at most); it ended with make's status 2 only because the trunk check, listed below, failed.
Its sign-off figures are in `runs/signoff.csv`, written by `signoff run --record` on that database.

Changes since route-4: the clock trees keep every cluster inside one SRAM channel or the open core, which took the routed
clk_core leaves from 1.85 to 3.64 ns (route-5) to 1.91 to 2.65 ns before the ECO; the ECO balances the trees again on the
extracted wires (runs/eco-3.rst), repairs scan_shift hold in a pass of its own, and gives the loads of gates that run on tie
cells tie cells of their own; antenna diodes go in after the ECO's route, which no longer stops the tool now that the ECO
destroys no cell.

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report against specification
section 7.3, the idle-power ratio, the IR and current-density check and the TopMetal2 check (`make own-checks`, each with a
negative test under `make checks-selftest`), and the floorplan check in CI. The hand-off views are checked by reading each
back (`make check-views`, negative test `make check-views-selftest`).

## Release

**Release 1.1.** `signoff run signoff/natoma_bdm.toml --release` was run on the database of run `route-7` that
`make signoff` built from a clean clone, with the checkout at commit 036802b, and ended:

    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1 is the block of release 1.0 (run `route-6`, commit 39a41b3), rebuilt by one uninterrupted run with every figure
unchanged. The hand-off views (`make views`) are built from that database and each is read back by `make check-views`. The
one open item of the project's own checks (the trunk band below) is a deviation from the block's own clock plan, with every
clock limit of the requirements and of sign-off met.

## Known weaknesses

Open from route-7, also in `signoff/pending` (a row of the project's own, outside sign-off's checks):

| Item | Figure | Cause |
|---|---|---|
| Trunk against its plan | T_OUT flop leaves 2.329 to 2.588 ns against 2.4 +/- 0.15 ns; every other figure of specification 7.3 within its limit | two leaves under clk_core_output_gated_l2_1 sit behind padding that the tree builder placed on estimates; a neighbouring leaf on the same net (eight sinks over 279 x 382 um) is 3.4 ps under the clock-pin slew limit, so taking the padding out (a fourth attempt, runs/route-7.rst section 4) met the band but broke clock slew, and lost the reroute that setup relies on (below); the next step is leaf clusters of the open core without far outliers, in the tree builder. Earlier attempts: placement padding (route-4), the ECO's balance (route-5), channel-aware trees (route-6) |

Narrow margins on route-7: clock-pin slew at typical is 146.6 ps against 150 ps, and the flow's own timing reads the nine
output FIFO endpoints 0.04 ns short where sign-off reads them met; a repair pass aimed at them cost sign-off 0.16 ns of setup
and was taken back (runs/route-6.rst, section 5). Setup's +0.168 ns relies on the ECO's antenna round having rerouted one scan
net that the route stage had detoured (net30139, 1,931 um for a 325 um half-perimeter): left as routed it reads -0.12 ns in
sign-off (runs/route-7.rst, section 5). The route stage leaves 89 signal nets over 2.5 times their half-perimeter; 83 of them
have a cell inside an SRAM channel (net30139's is a repeater of placement repair), and routing them again in the ECO gave the
same detours. Any change to the ECO can lose the lucky reroute: both trunk trials of route-7 did.

The last mutant draw left three mutants alive, none with an effect at a port:

| Mutant | Why it survives |
|---|---|
| `bdm_burst_buffer.v:127`, buffer 3 read enable stuck at 1 | the extra reads repeat the last address, so the registered word does not change |
| `bdm_sram_256x64.v:46`, history read flag stuck at 1 | the macro holds its output, and the word is taken only the cycle after a real read |
| `bdm_history.v:71`, second free macro | slot 1's grant comes one cycle late only when slot 0 asks in the same cycle, at least six cycles before slot 1 needs it |

Other weaknesses: the flow reads the kit's newer cell models, which time the survivor loop about 0.2 ns worse than
sign-off's, so repair there is pessimistic; transfers from clk_cfg into clk_core are not swept by a reset; scan capture mode
is not timed; the macros' BIST ports are tied inside their wrappers, so the chip can test the SRAMs only through traffic.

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
| `make ci` | the test command: function checks with coverage and mutants, the flow through global placement with its checks, the early sign-off |
| `make bench` | the bench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, placement |
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route with antenna rounds, ECO (clock balance on the extraction, repair, a scan_shift hold pass, antenna rounds), final database |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF at slow and fast, one SDC for each mode; `make check-views` reads each back |
| `make signoff` | everything from a clean checkout, then `signoff run`, the project's own checks and the view checks |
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
