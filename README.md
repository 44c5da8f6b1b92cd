# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states over one quadrant
jointly with the data decisions, two bursts at a time, on four add-compare-select units. Survivor history goes to six 256x64
SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it and sends soft I/Q with hard
decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop gain and step cost and reads
the counters.

The design is **not signed off**. The full-size block is placed, routed and streamed to GDS with its planned clock trunk, and
`signoff` has been run whole on it in both modes. Setup at the slow corner, electrical limits, clock skew and a few records
are still open (see Status).

![Routed natoma_bdm](runs/natoma_bdm_routed.png)

The routed block above (run `route-2`) shows the burst buffer column at the north-west, the history column at the north-east,
each macro over its own 70 um channel, and the logic from west to east below and between them.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 33.0 Msymbol/s | 33.27 Msymbol/s | bench `workload` |
| Mixed lengths (512/64 and 1-symbol mix) | stated | 21.78 Msymbol/s | bench `mixed` |
| Testbench runs | 12 pass | 12 pass | signoff `bench` |
| Mutants | 26/30 and 14/20 | 28/30 and 16/20 (6 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Whole sign-off run | SIGNOFF PASS | 26 checks pass; slack and electrical open | `route-2` |
| Synthesized cells | about 32,000, at most 1.5 times | 83,542 (0.971 mm2); the size check passes | `route-2` |
| Outline, 4:3 at 52% start | | 2247.84 x 1685.88 um | `place-1` floorplan |
| Utilization over the core (cells and macros) | | 57.5% | `route-2` sign-off placement |
| Global-route overflow | 0 | 0 | `route-2` |
| Detailed-route violations | 0 | 0 | `route-2` |
| DRC (main rules), LVS, antenna | clean | clean | `route-2` sign-off |
| clk_core setup, slow corner, routed | >= 0 | -0.64 ns (179 endpoints) | `route-2` sign-off |
| Hold, every mode and corner | >= 0 | +0.05 ns | `route-2` sign-off |
| Slew and capacitance (Liberty) | none over | 335 slew pins on constant nets, 14 SRAM outputs | `route-2` sign-off |
| Power, sustained workload | | 92.1 mW | `route-2` sign-off |
| Static IR drop | <= 5% (own check 2%) | 0.17% | `route-2` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.62 ns (slow, extracted) | `route-2` trunk report |
| clk_core skew | <= 0.6 ns | 1.01 ns with SRAM pins, 0.80 ns over flops (own report, 5% derate); 0.52 ns (sign-off figure) | `route-2` |
| Leaf latency against the plan | 2.2 +/- 0.15 ns | 1.81 to 2.62 ns | `route-2` trunk report |
| Scan shift through every chain | 8 chains | 8 of 8 | `route-2` own check |
| Idle ratio | <= 15% | 3.93% (24% of pins annotated, an estimate) | `route-2` own check |

## Status

What runs today: the specification and reference model, the full RTL, the self-checking bench with mutants and coverage, and
the flow from synthesis to a routed GDS with scan chains, the planned clock trunk, antenna repair and fill, at full size. The
last whole sign-off run on it (run `route-2`) passed 26 checks, among them drc, lvs, antenna, routing, ir, power,
equivalence with the synthesized netlist and with the RTL, the gate-level bench, crossings and the timing constraint checks. What fails is listed with its figure and cause in
`signoff/pending`: setup at the slow corner on the history read registers and the survivor loop's state file, slew on constant
nets that synthesis left behind, and the trunk's skew. The ECO stage on the routed block (run `eco-1`: tie cells for the constant nets, repair on
extraction, a full re-route) removed the constant-net slew failures and cut setup TNS to -8.4 ns, but left the worst path at
-0.75 ns and 21 nets over the antenna ratio; its antenna round has been added since and not yet run. `make signoff` chains every stage, the command and the
project's own checks, and was not run end to end from a clean checkout: its stages ran one by one.

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report, the idle-power ratio, the
IR and current-density check and the TopMetal2 check (`make own-checks`, each with a negative test under
`make checks-selftest`). The SDC sets no clock slew limit, so no own clock-slew check is made.

## Known weaknesses

The last mutant draw left six mutants alive. None reaches a port in any bench run, and the bench may not look inside the design:

| Mutant | Why it survives |
|---|---|
| `bdm_scheduler.v:75`, trace role in the output gate enable | closes the output gate for one cycle and delays a lone burst's output by a cycle, and the specification gives no cycle-exact latency |
| `bdm_burst_buffer.v:127`, read enable stuck at 1 | idle reads that no reader samples |
| `bdm_axis_in.v:181`, active flag in the input gate enable | closes the input gates only in gaps inside a burst |
| `bdm_sram_256x64.v:46`, read flag stuck at 1 | the SRAM model holds its output between reads |
| `bdm_scheduler.v:97`, search order | changes only when a buffer is searched |
| `bdm_history.v:71`, second free macro | slot 1 gets its macro a cycle later |

Other weaknesses found in this pass: synthesis leaves inverters on tie cells, whose constant nets run across the core; the history
read registers are not placed beside their channel-mouth gates; the trunk's regions spread by about 0.5 ns once extracted; the
clock-tree step before commit 416f6a4 named buffers after their nets; and the specification's 1-symbol rate assumes a 13-cycle
tracer cost against about 15 measured.

## RTL freeze

The RTL is frozen at commit 5e7077c. Its synthesis gave 83,552 cells in 0.971 mm2 of cell area beside 0.842 mm2 of macros,
and 52% starting utilization at 4:3 gives a die of 2247.84 x 1685.88 um (3.79 mm2). Later RTL changes need a reason from a
report, a review or a failing test.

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
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route, ECO, GDS and hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `python3 -m model.bdm_model` | self-test of the reference model |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

The build folder `build/` holds every result and is never committed.

## Documents

The specification (`doc/specification.rst`) holds the design, arithmetic, schedule, clock trunk plan, floorplan and budgets.
The interface description (`doc/interface.rst`) holds the ports, beat formats, register map, resets and the outcome of requests
that meet on one resource. The design review (`doc/design_review.rst`) lists each review finding with its cover.
