# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states jointly with the
data decisions, two bursts at a time, on two add-compare-select units (ACS_UNITS = 2, one symbol per eight clk_core cycles).
Survivor history goes to six 256x64 SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it
and sends soft I/Q with hard decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop
gain and step cost and reads the counters.

The block is **signed off**: run `route-10`, one uninterrupted `make signoff` in a clean clone at commit d12e5a3 (1 h 33 min
on eight threads), took the full-size block (65,393 synthesized cells, ten SRAMs) from synthesis through the planned clock
trunk, routing, a two-pass ECO, a two-pass ECO fix stage and GDS, and `signoff run --record` on it ended **SIGNOFF PASS**
with 28 checks passing, among them slack, clocks, electrical, antenna, drc, lvs, ir, power, equiv, gatesim and crossings, in
both modes at every corner. Setup has 0.367 ns to spare at the slow corner, also on the ECO's database before its antenna
rounds, and hold 0.029 ns at the fast. Every one of the project's own checks passed in the same run, the trunk report
against the clock plan among them: the history SRAM clock pins, 0.164 ns past their band in release 1.2, now lie at 2.061
to 2.149 ns against 2.10 +/- 0.10 ns.

![Placed cells of natoma_bdm by region, with the clk_core trunk](runs/natoma_bdm_layout.png)

The picture (run `route-10`, `make picture`) shows the burst buffer column at the north-west and the history column at the
north-east, each macro over its own 70 um channel, which holds only the macro's read registers, pin drivers and the cells
that serve them, and the cells coloured by region (input, burst buffers, trellis, history, output, registers). The clk_core
spine runs in black from the south pin, and the heads of the regional trees are drawn in grey.

## Targets and results

Unless the run column says otherwise, the figures come from run `route-10`, one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean clone at commit d12e5a3 (runs/route-10.rst). The utilization row was not read again on
route-10, whose stages up to the ECO run the same files as route-8's. Runs are listed in `runs/index.rst`, and
sign-off's figures of that run are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 16.5 Msymbol/s (N = 2, one symbol per 8 cycles) | 16.63 Msymbol/s | bench `workload` |
| Mixed lengths (bench mixed case) | stated in specification 5.3 | 13.57 Msymbol/s (model 13.57) | bench `mixed` |
| ACS units | 2 to 4 accepted, nearest the planned size | 2 | specification section 1 |
| Synthesized cells | about 32,000 planned; sign-off holds at most 1.5 x 64,000 | 65,393; size check passes | `route-10` sign-off |
| Outline, 4:3 at 52% start | die area at most 3,382,003 um2 | 2,123.52 x 1,592.64 um, 3,382,002.9 um2; goal passes | `route-10` |
| Utilization over the core (cells and macros) | | 58.6% | `route-8` sign-off placement |
| Testbench runs | 12 pass | 12 pass | signoff `bench` |
| Mutants | 26/30 and 14/20 | 29/30 and 18/20 (3 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Global-route overflow | 0 | 0 (global route stops on any overflow) | `route-10` |
| Detailed-route violations | 0 | 0 | `route-10` route, ECO and slew fix |
| DRC (main rules), LVS | clean | clean | `route-10` sign-off |
| Antenna | no net over the ratio | 0 nets over | `route-10` sign-off |
| clk_core setup, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | +0.367 ns (+0.367 ns before the ECO's antenna rounds) | `route-10` sign-off, `make slack-pre-antenna` |
| Hold, func, every corner | >= 0 | +0.029 ns | `route-10` sign-off |
| Hold, scan_shift, every corner | >= 0 | +0.029 ns | `route-10` sign-off |
| Slew and capacitance (Liberty) | none over | none over | `route-10` sign-off |
| Clock-pin slew at typical | <= 150 ps | 93.1 ps (route-7: 146.6 ps, route-8: 97.0 ps) | `route-10` sign-off |
| Port register skew, clk_core | <= 0.5 ns | 0.087 ns | `route-10` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.523 ns slow, 1.126 ns fast | `route-10` trunk report |
| clk_core skew over all regions | <= 0.6 ns | 0.462 ns slow, 0.251 ns fast | `route-10` trunk report |
| scan_clk skew in scan_shift | <= 0.6 ns | 0.462 ns slow, 0.250 ns fast | `route-10` trunk report |
| Built trunk against its plan | taps and leaves as in specification 7.3 | pass in func and scan_shift: flop leaves 2.279 to 2.523 ns, SRAM clock pins 2.061 to 2.149 ns (route-8: 2.160 to 2.364 ns) | `route-10` trunk report |
| clk_cfg against the clk_core leaves | within 0.3 ns | 0.033 ns slow, 0.022 ns fast | `route-10` trunk report |
| Static IR drop | <= 2% per rail | 0.215% on the worst rail (VSS) | `route-10` sign-off |
| Power, sustained workload (typical) | | 74.0 mW | `route-10` sign-off |
| Idle ratio | <= 15% | 7.52% (idle 5.62 mW, workload 74.68 mW, 100% of pins annotated) | `route-10` own check |
| DC electromigration, IR (own check) | limits met | pass: drop 0.132% VDD, 0.215% VSS, worst current 24% of its limit | `route-10` own check |
| Scan shift through every chain | 8 chains | 8 of 8 | `route-10` own check |
| TopMetal2 and TM2.bR | no shape | pass: 0 shapes, 0 TM2.bR violations | `route-10` own check |
| SRAM channels hold only their own cells | no other cell | 0 other cells on the final database (route-7: 744) | `route-10` floorplan check |
| Detoured signal nets after the route stage | | 11 over 2.5 times their half-perimeter and 400 um, 9 with a pin in a channel (route-7: 89 and 83, route-8: 25 and 9) | `route-10` `make detour-report` |
| Clock-pin slew, own report with the SRAM clock pins, every corner | | 155.2 ps slow, 99.9 ps typical, 68.6 ps fast, at a history SRAM clock pin (route-8: 144.3, 100.1, 73.8 ps) | `route-10` `make clock-slew` |
| Four-state reset | no unknown control output | pass on the synthesized and final netlists, 400 cycles, 0 unknown control events | `route-10` own check |
| Hand-off views read back | every view | 8 of 8 pass (GDS, LEF, Liberty x3, netlists, SPEF, SDC x2) | `route-10` `make check-views` |

## Status

`make signoff` chains every stage, the `signoff` command, the project's own checks and the view checks, and runs the own
checks whatever the verdict. It then runs sign-off's slack check on the ECO's database from before its antenna rounds, the
detour report of the route stage and the clock-pin slew report at each corner. Run `route-10` was one such invocation in
a clean clone with an empty build folder, started once (1 h 33 min wall clock), and it ended with make's status 0: sign-off,
every own check and every view check passed. Its sign-off figures are in `runs/signoff.csv`, written by
`signoff run --record` on that database.

Changes since route-8 (runs/route-10.rst), all in the ECO and the ECO fix stage:

- The ECO balances each SRAM branch on its own against the SRAM band of specification 7.3 (2.10 +/- 0.10 ns), not the flop
  window. It takes the branch's padding out, hangs the SRAM chains on a spine of nets of at most 450 um, and pads each
  chain below its first buffer, so that the spine's nets keep their pins.
- The ECO fix stage runs in two passes, each on the extraction of the database before it. Each trims every SRAM clock pin
  more than 0.05 ns from 2.10 ns, and any flop leaf more than 0.13 ns from 2.40 ns, on that pin's or leaf's own nets only;
  the first pass lays again a spine net routed over 1.25 times its span.
- Trials on route-8's route database, and route-9, a clean run stopped in its ECO fix stage, are recorded with route-10.

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report against specification
section 7.3, the idle-power ratio, the IR and current-density check, the TopMetal2 check and the floorplan check on the final
database (`make own-checks`, each with a negative test under `make checks-selftest` or `make check-floorplan-selftest`), and
the floorplan check in CI. The hand-off views are checked by reading each back (`make check-views`, negative test
`make check-views-selftest`).

## Release

**Release 1.3.** `signoff run signoff/natoma_bdm.toml --release` was run on the database of run `route-10` that
`make signoff` built from a clean clone, with the checkout at commit d12e5a3, and ended:

    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.3 replaces release 1.2 (run `route-8`, commit 68aae6b), whose history SRAM clock pins missed their band. The
hand-off views (`make views`) are built from route-10's database and each is read back by `make check-views`. No item of
sign-off or of the project's own checks is open, and the pending list (`signoff/pending`) is gone.

## Known weaknesses

Narrow margins on route-10: hold has 0.029 ns at the fast corner, in func and scan_shift alike, from buffers[0]'s write
address register to its SRAM's A_ADDR[4] (route-8: 0.052 ns at an output port). The burst buffer SRAM clocks now come at
2.12 to 2.14 ns, nearer their planned 2.10 ns than route-8's 2.01 to 2.05 ns, and the ECO's hold repair ran before the ECO
fix stage added their last stage. The worst clock-pin slew that the own report finds, with the SRAM clock pins included, is
155.2 ps at the slow corner and 99.9 ps at typical, at a history SRAM clock pin (sign-off judges typical only, 93.1 ps over
the flops).

The ECO's timer reads its new clock nets with no wire, so the ECO pads the SRAM chains on early readings and the ECO fix
stage corrects them on extractions; its second pass's edits are not measured again before the trunk report. In route-10 the
history spine's first net came out at 905 um for a span of 605 um and again at 909 um when laid again. The stages up to the
route do not repeat exactly between runs of the same files at the fixed thread count (global route TNS -13.78, -14.37 and
-17.05 ns in route-8, route-9 and route-10).

The route stage leaves 11 signal nets over 2.5 times their half-perimeter and 400 um (route-7: 89, route-8: 25). Nine have a
pin in a channel: six read register outputs of history macros 4 and 5, and three nets
driven by repair buffers (wire28972, wire29174, wire29814). Buffers that serve only a channel's own cells count as the channel's cells, which widens
the plan's list (read register, tie cells, hold buffers); moving them out piled them beside and below the history column
in route-8a and route-8b.

The last mutant draw left three mutants alive, none with an effect at a port:

| Mutant | Why it survives |
|---|---|
| `bdm_burst_buffer.v:127`, buffer 3 read enable stuck at 1 | the extra reads repeat the last address, so the registered word does not change |
| `bdm_sram_256x64.v:46`, history read flag stuck at 1 | the macro holds its output, and the word is taken only the cycle after a real read |
| `bdm_history.v:71`, second free macro | slot 1's grant comes one cycle late only when slot 0 asks in the same cycle, at least six cycles before slot 1 needs it |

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
| `make ci` | the test command: function checks with coverage and mutants, the flow through placement with its checks (the floorplan check on the global placement and on the placed block, with its negative test), the early sign-off |
| `make bench` | the bench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, placement |
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route with antenna rounds, ECO (clock balance on the extraction, repair, a scan_shift hold pass, antenna rounds, then a buffer on any net still over the slew limit), final database |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF at slow and fast, one SDC for each mode; `make check-views` reads each back |
| `make signoff` | everything from a clean checkout, then `signoff run`, the project's own checks, the view checks, sign-off's slack check on the ECO's database before its antenna rounds (`make slack-pre-antenna`), the detour report of the route stage (`make detour-report`) and the clock-pin slew at each corner (`make clock-slew`) |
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
