# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states jointly with the
data decisions, two bursts at a time, on two add-compare-select units (ACS_UNITS = 2, one symbol per eight clk_core cycles).
Survivor history goes to six 256x64 SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it
and sends soft I/Q with hard decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop
gain and step cost and reads the counters.

The block is **not signed off**. Run `route-4` took the full-size block (66,605 synthesized cells, ten SRAMs) from
synthesis through the planned clock trunk, routing, an ECO and GDS, and the whole `signoff` run on it ended SIGNOFF FAIL with
24 checks passing, among them drc, lvs, ir, power, equiv, gatesim, crossings and the constraint checks. Setup is met at the
slow corner with 0.31 ns to spare. What fails (one scan-shift hold path, one constant net's slew, clock-pin slew and port skew
on the history read registers, 11 antenna nets after the ECO, and the trunk against its plan) is listed with figure and cause
in `signoff/pending` and below.

![Placed cells of natoma_bdm by region, with the clk_core trunk](runs/natoma_bdm_layout.png)

The picture (run `route-4`, `make picture`) shows the burst buffer column at the north-west and the history column at the
north-east, each macro over its own 70 um channel, and the cells coloured by region (input, burst buffers, trellis, history,
output, registers). The clk_core spine runs in black from the south pin, and the heads of the regional trees are drawn in
grey.

## Targets and results

Unless the run column says otherwise, the figures come from run `route-4`, made in a clean clone at commit 82aea03. Runs are
listed in `runs/index.rst`, and sign-off's figures of that run are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 16.5 Msymbol/s (N = 2, one symbol per 8 cycles) | 16.63 Msymbol/s | bench `workload` |
| Mixed lengths (bench mixed case) | stated in specification 5.3 | 13.57 Msymbol/s (model 13.57) | bench `mixed` |
| ACS units | 2 to 4 accepted, nearest the planned size | 2 | specification section 1 |
| Synthesized cells | about 32,000 planned; sign-off holds at most 1.5 x 64,000 | 66,605; size check passes | `route-4` sign-off |
| Outline, 4:3 at 52% start | die area at most 3,382,003 um2 | 2,123.52 x 1,592.64 um, 3,382,002.9 um2; goal passes | `route-4` |
| Utilization over the core (cells and macros) | | 58.6% | `route-4` sign-off placement |
| Testbench runs | 12 pass | 12 pass, 4.7 s | signoff `bench` |
| Mutants | 26/30 and 14/20 | 29/30 and 18/20 (3 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Global-route overflow | 0 | 0 | `route-4` |
| Detailed-route violations | 0 | 0 | `route-4` route and ECO |
| DRC (main rules), LVS | clean | clean | `route-4` sign-off |
| Antenna | no net over the ratio | 11 nets over after the ECO (open) | `route-4` sign-off |
| clk_core setup, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | +0.31 ns | `route-4` sign-off |
| Hold, func, every corner | >= 0 | +0.06 ns | `route-4` sign-off |
| Hold, scan_shift | >= 0 | -0.12 ns at fast on one pin, rst_fec_n to its synchronizer (open) | `route-4` sign-off |
| Slew and capacitance (Liberty) | none over | 36 pins on one constant net at 2.95 ns (open); SRAM outputs 11 fF at most | `route-4` sign-off |
| Clock-pin slew at typical | <= 150 ps | 282 ps on 12 read registers (open) | `route-4` sign-off |
| Port register skew, clk_core | <= 0.5 ns | 0.556 ns (open) | `route-4` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.89 ns slow, 1.42 ns fast | `route-4` trunk report |
| clk_core skew over all regions | <= 0.6 ns | 1.08 ns slow, 0.64 ns fast (open) | `route-4` trunk report |
| Built trunk against its plan | taps and leaves as in specification 7.3 | 9 faults (open, below) | `route-4` trunk report |
| clk_cfg against the clk_core leaves | within 0.3 ns | 0.12 ns slow, 0.04 ns fast | `route-4` trunk report |
| Static IR drop | <= 2% per rail | 0.24% VDD, 0.14% VSS | `route-4` sign-off |
| Power, sustained workload (typical) | | 77.1 mW | `route-4` sign-off |
| Idle ratio | <= 15% | 8.86% (idle 6.89 mW, workload 77.80 mW, 100% of pins annotated) | `route-4` own check |
| DC electromigration, IR (own check) | limits met | pass: drop 0.244% VDD, 0.138% VSS, worst current 30% of its limit, every resistor read | `route-4` own check |
| Scan shift through every chain | 8 chains | 8 of 8 (729 to 736 flops) | `route-4` own check |
| TopMetal2 and TM2.bR | no shape | pass: 0 shapes, 0 TM2.bR violations | `route-4` own check |
| Four-state reset | no unknown control output | pass on the synthesized and final netlists, 400 cycles, 0 unknown control events | `route-4` own check |
| Hand-off views read back | every view | 8 of 8 pass (GDS, LEF, Liberty x3, netlists, SPEF, SDC x2) | `route-4` `make check-views` |

## Status

`make signoff` chains every stage, the `signoff` command, the project's own checks and the view checks. Run `route-4` ran it
in a clean clone of the repository, but not as one invocation: make was restarted from the changed stage after each fix of
the global route, the ECO and the finish stage (runs/route-4.rst). Its sign-off figures are in `runs/signoff.csv`, written by
`signoff run --record` on that database. Synthesis changed after route-4 (commit f3d8cb8 removes the constant net behind the
slew miss), so the next full run starts from synthesis.

Changes since the last whole run on four ACS units (route-2): the block has two ACS units, with the three spare loop cycles
spent inside the survivor loop, which took setup at the slow corner from -0.64 to +0.31 ns; the SRAM read registers sit
under their SRAM pins (outputs 11 fF against the 64 fF limit); every SRAM input far from its driver has a buffer under its
pin; the flow times the slow corner with maximum RC and the fast corner with minimum RC, within 50 ps of sign-off
(runs/correlation-1.rst); the ECO keeps the routed wires (runs/eco-2.rst); the crossings are bounded by the shorter period;
the straps keep clear of the channel mouths (runs/route-3.rst).

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report against specification
section 7.3, the idle-power ratio, the IR and current-density check and the TopMetal2 check (`make own-checks`, each with a
negative test under `make checks-selftest`), and the floorplan check in CI. The hand-off views are checked by reading each
back (`make check-views`, negative test `make check-views-selftest`).

## Release

There is no release yet. `signoff run signoff/natoma_bdm.toml --release` was run on route-4's database and ended SIGNOFF FAIL
(25 checks passed; antenna, slack, clocks and electrical failed, since the release bars count open rows as failures). Release
1.0 waits for a database that passes those bars.

## Known weaknesses

Open from route-4, each also in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Trunk against its plan | skew 1.08 ns slow; T_OUT leaves to 2.89 ns, T_BUF SRAM pins 1.81 ns against 2.1, taps 0.77 to 0.99 ns against 0.85 to 1.15 | the trees are balanced on placement estimates, and the routed clock wires come out faster; the read registers in the history channels sit at the end of long leaf nets |
| Antenna | 11 nets | OpenROAD's diode placement stops with a segmentation fault on the ECO's database; jumpers alone fix none |
| scan_shift hold | -0.12 ns, one pin | the ECO repairs hold only in the flow's constraints |
| Slew | 36 pins, one net | a constant sine-table net; fixed in synthesis after the run |
| Clock-pin slew, port skew | 282 ps, 0.556 ns | read registers at the far end of channel leaf nets |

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
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route with antenna rounds, ECO, final database |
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
