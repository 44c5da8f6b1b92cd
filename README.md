# Natoma-BDM

Natoma-BDM is the per-survivor carrier-recovery burst demodulator of a satellite hub receiver, built flat as `natoma_bdm` in
IHP SG13G2 at 133.3 MHz. It takes QPSK bursts of up to 512 symbols from the channelizer on AXI4-Stream, removes the coarse
frequency with an NCO, stores each burst in one of four 256x48 SRAMs, and searches 16 carrier phase states jointly with the
data decisions, two bursts at a time, on two add-compare-select units (ACS_UNITS = 2, one symbol per eight clk_core cycles).
Survivor history goes to six 256x64 SRAMs. The output stage traces the winning path back, rotates the buffered samples onto it
and sends soft I/Q with hard decisions through an asynchronous FIFO to the decoder. An AXI4-Lite register file holds the loop
gain and step cost and reads the counters.

The shipped block is **release 1.5** (ID 0x4E420101, with the STALLS counter at 0x24; interface description section 4.2).
Each reset pin is sampled by two plain flip-flops in every domain that it reaches, so each reset net asserts and releases in
step with its clock, and the output FIFO's read side clears synchronously (interface description section 6, design review
RS-1 to RS-6). Run `route-17` built it in a clean clone from synthesis to GDS (65,488 synthesized cells, ten SRAMs), with
`make signoff` continued from the ECO fix stage at commit b02fbca, where every stage's inputs are those it was built with,
and signed it off: **SIGNOFF PASS** with every own check and view check passing (runs/route-17.rst).

Release 1.4 (run `route-14`, commit 81da946) was the STALLS counter made as a functional ECO on the release 1.3 database.
Its reset synchronizers cleared both stages on the pin, which let a reset reach registers that it does not clear at an
arbitrary point of a cycle (design review RS-1 and RS-2). The counter is now part of the RTL and the flow builds the whole
block in one run. The ECO's script and patches (`eco/`, `flow/eco1*`, `scripts/eco1_frozen.py`,
`signoff/natoma_bdm_eco1*.toml`, `tests/faults/eco1_match_false_pair.sh`) stay in the tree, outside the build and CI, and
run at commit d064b20.

![Placed cells of natoma_bdm by region, with the clk_core trunk](runs/natoma_bdm_layout.png)

The picture (route-17's final database, `make picture`) shows the burst buffer column at the north-west and the history
column at the north-east, each macro over its own 70 um channel, which holds only the macro's read registers, pin drivers
and the cells that serve them, and the cells coloured by region (input, burst buffers, trellis, history, output,
registers). The clk_core spine runs in black from the south pin, and the heads of the regional trees are drawn in grey.

## Targets and results

Unless the run column says otherwise, the figures come from run `route-17`, the shipped block (runs/route-17.rst). Runs are
listed in `runs/index.rst`, and sign-off's figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 512-symbol bursts | >= 16.5 Msymbol/s (N = 2, one symbol per 8 cycles) | 16.63 Msymbol/s | `route-17` bench `workload` |
| Mixed lengths (bench mixed case) | stated in specification 5.3 | 13.57 Msymbol/s over the bench's window (clk_core cycles between the ends of bursts 2 and 20); the scheduler model gives 13.56 | `route-17` bench `mixed` |
| ACS units | 2 to 4 accepted, nearest the planned size | 2 | specification section 1 |
| Synthesized cells | about 32,000 planned; sign-off holds at most 1.5 x 64,000 | 65,488; size check passes | `route-17` sign-off |
| Outline, 4:3 at 52% start | die area at most 3,382,003 um2 | 2,123.52 x 1,592.64 um, 3,382,002.9 um2; goal passes | `route-17` |
| Utilization over the core (cells and macros) | | 58.5% | `route-17` sign-off |
| Testbench runs | 12 pass | 12 pass (18 items) | signoff `bench` |
| Mutants | 26/30 and 14/20 | 29/30 and 18/20 (3 survivors listed) | signoff `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.7% | signoff `coverage` |
| Reset-domain crossings (own check) | no finding | 0 findings on 401 registers; release 1.4's RTL gives 136 | `make check-reset-domains` |
| Global-route overflow | 0 | 0 (global route stops on any overflow) | `route-17` |
| Detailed-route violations | 0 | 0 | `route-17` sign-off |
| DRC (main rules), LVS | clean | clean | `route-17` sign-off |
| Antenna | no net over the ratio | 0 nets over | `route-17` sign-off |
| clk_core setup, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | +0.074 ns | `route-17` sign-off |
| Hold, func, every corner | >= 0 | +0.078 ns | `route-17` sign-off |
| Hold, scan_shift, every corner | >= 0 | +0.033 ns | `route-17` sign-off |
| Slew and capacitance (Liberty) | none over | none over | `route-17` sign-off |
| Clock-pin slew at typical | <= 150 ps | 66.9 ps | `route-17` sign-off |
| Port register skew, clk_core | <= 0.5 ns | 0.282 ns | `route-17` sign-off |
| clk_core insertion delay | <= 3.0 ns | 2.502 ns slow, 1.139 ns fast | `route-17` trunk report |
| clk_core skew over all regions | <= 0.6 ns | 0.461 ns slow, 0.296 ns fast | `route-17` trunk report |
| scan_clk skew in scan_shift | <= 0.6 ns | 0.460 ns slow, 0.296 ns fast | `route-17` trunk report |
| Built trunk against its plan | taps and leaves as in specification 7.3 | pass in func and scan_shift: flop leaves 2.281 to 2.502 ns, SRAM clock pins 2.041 to 2.143 ns | `route-17` trunk report |
| clk_cfg against the clk_core leaves | within 0.3 ns | 0.021 ns slow, 0.016 ns fast | `route-17` trunk report |
| Static IR drop | <= 2% per rail | 0.124% on the worst rail (VDD) | `route-17` sign-off |
| Power, sustained workload (typical) | | 74.8 mW | `route-17` sign-off |
| Idle ratio | <= 15% | 7.89% (idle 5.95 mW, workload 75.45 mW, 100% of pins annotated) | `route-17` own check |
| DC electromigration, IR (own check) | limits met | pass: drop 0.124% VDD, 0.094% VSS, worst current 32% of its limit | `route-17` own check |
| Scan shift through every chain | 8 chains | 8 of 8, the longest 740 flops | `route-17` own check |
| TopMetal2 and TM2.bR | no shape | pass: 0 shapes, 0 TM2.bR violations | `route-17` own check |
| SRAM channels hold only their own cells | no other cell | 0 other cells on the final database | `route-17` floorplan check |
| Detoured signal nets after the route stage | | 5 over 2.5 times their half-perimeter and 400 um, 4 with a cell in a channel (route-14: 23 and 13) | `route-17`, `make detour-report` |
| Clock-pin slew, own report with the SRAM clock pins, every corner | | 159.7 ps slow, 105.9 ps typical, 75.4 ps fast, at a history SRAM clock pin (route-14: 169.7, 113.3, 81.1 ps) | `route-17` `make clock-slew` |
| Four-state reset | no unknown control output | pass on the synthesized and final netlists, 400 cycles, 0 unknown control events | `route-17` own check |
| Hand-off views read back | every view | 8 of 8 pass (GDS, LEF, Liberty x3, netlists, SPEF, SDC x2) | `route-17` `make check-views` |

## Status

`make signoff` builds the block from a clean checkout and signs it off: the `signoff` command, the project's own checks,
the view checks, sign-off's slack check on the routed database before its antenna rounds, the detour report and the
clock-pin slew report. Own checks run whatever the verdict, and the target fails if the verdict or any check failed.

Runs since release 1.4 (runs/route-17.rst):

- route-15 built the new synchronizers first and stopped in the ECO fix stage with a segmentation fault in the antenna
  repair. The ECO's clock balance destroys diodes with the padding nets it takes out, and the repair names a new diode one
  above the count of diodes, so a gap made it reuse a name. The ECO's antenna session and each ECO fix pass now number the
  diodes 1 to n first.
- route-16 was stopped when the bench refused a synchronous clear of the FIFO's write side, whose clock is gated off
  during a core reset.
- route-17's first sign-off failed only the trunk report, on one SRAM clock pin that the last ECO fix pass had moved out
  of its band. That pass now trims only pins outside the band, and make rebuilt from the ECO fix stage.

The project's own checks are the scan shift simulation, the four-state reset check, the trunk report against specification
section 7.3, the idle-power ratio, the IR and current-density check, the TopMetal2 check and the floorplan check on the final
database (`make own-checks`, each with a negative test under `make checks-selftest` or `make check-floorplan-selftest`), and
in CI the floorplan check, the reset-domain check (`make check-reset-domains`, negative test
`make selftest-reset-domains`) and the STALLS wrap bench (`make check-stalls-wrap`, negative test
`make selftest-stalls-wrap`). The hand-off views are checked by reading each back (`make check-views`, negative test
`make check-views-selftest`).

## Release

**Release 1.5** is the block of run `route-17`. With the clone's checkout at commit b02fbca and runs/signoff.csv as that
run's `--record` had written it, `signoff run --release` (with its own --out) ended:

    SIGNOFF PASS natoma_bdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC a mode) were built by `make signoff` and
each read back by the view checks.

Release 1.4 (run `route-14`, commit 81da946) ended `SIGNOFF PASS natoma_bdm_eco1: 30 passed` under `--release`, and release
1.3 (run `route-10`, commit d12e5a3) `SIGNOFF PASS natoma_bdm: 29 passed`. Both remain buildable from their commits.

## Known weaknesses

Hold margins on route-17's database: +0.033 ns at the fast corner in scan_shift and +0.078 ns in func (route-14:
+0.051 and +0.069 ns). Setup at the slow corner has +0.074 ns (route-14: +0.248 ns); the flow's own timer, with the kit's
newer cell models, read +0.03 ns. The own clock-pin slew report, with the SRAM clock pins, reads 159.7 ps at the slow
corner at history SRAM 2's clock pin.

The ECO fix stage's last pass trims only SRAM clock pins outside the plan's band, so a pin that the second pass leaves
between the trim tolerance (0.05 ns) and the band's edge (0.10 ns) stays there.

Run route-18, a second clean clone at b02fbca built by one `make signoff` beside the release, gave the same DEF and netlist
as route-17 at every stage from synthesis to the final database (17 checksums to the route, 19 after it), so one
`make signoff` at b02fbca rebuilds route-17's database. route-18's own sign-off had not ended when this release was made.
Repeatability was compared at one thread count (8) only, on this machine.

The reset change rests on these limits:

- A register's asynchronous clear still acts through its clear arc, which static timing does not cover. Across reset
  domains the design keeps such changes out of another domain's registers (the FIFO's read side clears synchronously, and
  full is held low by the write side's reset net), but inside one domain the registers without a reset, the SRAM inputs and
  the clock-gate enables still see the clear through untimed arcs, as before.
- ``make check-reset-domains`` reads the RTL's structure, not the final netlist, and does not follow clear arcs from reset
  nets that assert in step with their clock. The masking of full and of empty by the reset nets is argued, not proved.
- Just after edge a2 of a reset, a ready or valid output that its register took high at a2 can pulse high for the reset
  tree's delay (interface description, section 6). A reset pulse shorter than its minimum can reach one domain and not
  the other. After scan_mode falls, each reset takes effect only at the second edge of each clock.
- The bench accepts a core reset's FIFO read side that clears at clk_fec edge a2 as well as at a3, since a beat popped at
  a3 is an ordinary beat of its burst; it does not pin down that edge.

The route stage leaves 5 signal nets over 2.5 times their half-perimeter and 400 um on route-17's database, 4
of them with a cell in a channel (route-14: 23 and 13). Buffers that serve only a channel's own cells count as the channel's
cells, which widens the plan's list (read register, tie cells, hold buffers).

The last mutant draw left three mutants alive, none with an effect at a port:

| Mutant | Why it survives |
|---|---|
| 7, `bdm_burst_buffer.v:127`, buffer 3 read enable stuck at 1 | the extra reads repeat the last address, so the registered word does not change |
| 97, `bdm_sram_256x64.v:46`, history read flag stuck at 1 | the macro holds its output, and the word is taken only the cycle after a real read |
| 109, `bdm_history.v:71`, second free macro | slot 1's grant comes one cycle late only when slot 0 asks in the same cycle, at least six cycles before slot 1 needs it |

What sign-off's own notes on the signed-off run say, in plain words:

- The rtl check (the RTL against the synthesized netlist) proves 20,130 of its 20,357 compare points. The other 227,
  u_nco's extended products among them, rest on 20,000 random cycles, not on a proof. It and the equiv check compare with
  scan_en and scan_mode at 0 only, and leave the scan outputs out.
- The crossings check judges structure only: Gray coding, pulse widths and the data's stability are left to the bench, and
  scan_shift is not searched. It does not judge reset-domain crossings, which the own check above covers on the RTL.
- Density was not checked, and the kit's extra DRC rules were not run (sign-off leaves them out above 10,000 cells). The
  SRAM macros are black boxes to DRC and LVS.
- Glitch power is left out of the power figures, because the activity comes from a simulation without cell delays.
- IR drop is static, with ideal supplies on the TopMetal1 pins. The kit's extraction rules are nominal; sign-off takes
  max and min RC as 1.12 and 0.88 times their capacitance.

Other weaknesses:

- The flow reads the kit's newer cell models, which time the survivor loop about 0.2 ns worse than sign-off's, so repair
  there is pessimistic.
- The crossing rounds between clk_cfg and clk_core place one reset in each clk_core cycle from four before a round to seven
  after, with the stream input otherwise idle.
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
| `make ci` | the test command: function checks with coverage and mutants, the flow through placement with its checks (the floorplan check on the global placement and on the placed block, with its negative test), the early sign-off, the STALLS wrap bench and the reset-domain check, each with its negative test |
| `make bench` | the bench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement with scan stitching, placement |
| `make cts global_route route eco finish` | clock tree with scan-shift hold repair, global route, detailed route with antenna rounds, ECO (clock balance on the extraction, repair, a scan_shift hold pass, antenna rounds), the ECO fix stage (slew buffers and clock trims in three passes on extractions), the hold stage (hold on the last clock edit's extraction, one pass a mode), final database |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF at slow and fast, one SDC for each mode; `make check-views` reads each back |
| `make signoff` | everything from a clean checkout: the flow, `signoff run`, the own checks, the view checks, `make slack-pre-antenna`, `make detour-report`, `make clock-slew` |
| `make check-reset-domains` | the RTL's reset-domain check (negative test `make selftest-reset-domains`) |
| `make check-stalls-wrap` | the STALLS wrap bench under Icarus (negative test `make selftest-stalls-wrap`) |
| `make stage-digest`, `make check-repeat REPEAT_DIGEST=...` | checksums of every stage's DEF and netlist up to the route, and their comparison with another build's (negative test `make selftest-repeat`) |
| `make stage-digest-late`, `make check-repeat-late REPEAT_LATE_DIGEST=...` | the same for every database after the route, to the final one |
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
