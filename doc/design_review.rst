=====================================
Natoma-BDM Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the
plan. Each finding below is a failing case that they worked through, with its severity, the fix taken into the plan or the
reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

=====  ========  ==========================================================  ==========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                         Cover
=====  ========  ==========================================================  ==========================================================  ==============================================
DR-1   high      Residual 1e-3 turns/symbol at gain 2^-3: the path never     Fine phase wrapped by one step after each update, so the    bench ``residual`` against the model, soft and
                 left its state, phi reached 184 degrees and soft output     stepping branch carries the walk                            hard quadrant agreement checked
                 left the hard decision's quadrant from symbol 125
DR-2   high      16 states over a full turn are four copies of a             16 states over one quadrant, a wrap step is a quarter       bench ``ramp`` (phase crosses the wrap both
                 four-state search                                           turn, the forward pass counts quarter turns                 ways) against the model
DR-3   high      Fixed history pairs on alternating 512/64 bursts gave       History allocated per 256-symbol macro                      scheduler model table, bench ``mixed`` with
                 5.04 cycles a symbol                                                                                                    FIGURE symbol_rate_mixed_msps
DR-4   high      A reset of one side alone broke the output framing or       Both FIFO resets synchronized into both domains, closing    bench ``reset_core``, ``reset_fec``,
                 replayed FIFO words                                         beat with tuser[8], forward pass drop after rst_fec_n       ``reset_all``, with each reset swept across
                                                                                                                                         a FIFO transfer (54 and 114 points, every
                                                                                                                                         clk_fec edge 0 to 5 after the write);
                                                                                                                                         sign-off crossings
DR-5   high      60 um channels and columns narrower than the macros         70 um channel per macro, column sizes from the LEF          placement and global route without overflow
                 overflowed                                                                                                              (route-10); floorplan check of macros,
                                                                                                                                         keep-outs and channel cells in CI on the
                                                                                                                                         placed block and in make signoff on the final
                                                                                                                                         one
DR-6   high      SRAM read 5.6 ns with derate, hold 0.84 to 0.96 ns          A_DOUT registered in the channel, macros clocked 0.3 ns     setup and hold on SRAM pins after routing:
                                                                             early                                                       route-10, each read register under its pin in
                                                                                                                                         the channel, meets setup (+0.37 ns slow) and
                                                                                                                                         hold at the SRAM write pins (+0.03 ns fast)
DR-7   medium    Registers clocked at the taps gave 0.9 ns of skew           Ungated branches balanced to the leaf latency               trunk report of route-10: ungated leaves 2.31
                                                                                                                                         to 2.45 ns, gated 2.28 to 2.52 ns (slow); skew
                                                                                                                                         0.46 ns
DR-8   medium    T_OUT at the history mouths left output leaves at 2.75 ns   T_OUT at the history and output corner                      trunk report of route-10: T_OUT flop leaves
                                                                                                                                         2.33 to 2.52 ns (slow), inside the band
DR-9   medium    scan_clk reached clk_fec 1.5 ns before clk_core leaves      clk_cfg enters beside clk_core, scan_clk reaches the        route-10 trunk report in scan_shift: clk_fec
                                                                             clk_fec mux over a matched branch                           leaves 2.40 to 2.42 ns within clk_core 2.36 to
                                                                                                                                         2.82 ns (slow); scan shift simulation, 8 of 8
DR-10  medium    Counters in clk_cfg missed one-cycle clk_core events        Counters in always-on clk_core logic, read over the timed   bench ``counters``, ``edges``
                                                                             path
DR-11  medium    Cell area under-estimated at 0.50 mm2                       Estimate 0.55 mm2, outline replaced by the first synthesis  first synthesis count, utilization check
DR-12  medium    N = 3 cannot reach 16/3 cycles a step                       None in hardware. N = 3 takes 6 cycles, as the parameter    specification, section 4
                                                                             table states
DR-13  low       Early port registers gain nothing, port budgets count       Port registers at the mean on their own ungated branch      sign-off clocks item on route-10, passed
                 from the mean arrival                                                                                                   (clk_core port registers within 0.09 ns of
                                                                                                                                         their mean)
=====  ========  ==========================================================  ==========================================================  ==============================================

2. Second review
================

A second review of the plan worked through the cases below by reading alone. Each case held for the plan and is now settled in
the specification and the reference model.

=====  ========  ==========================================================  ==========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                         Cover
=====  ========  ==========================================================  ==========================================================  ==============================================
R2-1   high      At Es/N0 = 3 dB a free step let the path slip a quarter     Step cost P on every jump in total phase except the step    slip-rate run of the reference model, bench
                 turn about once in five 16-symbol windows                   that continues a wrapped fine phase, STEP_COST register     ``residual`` and ``workload`` at low SNR
R2-2   high      After a core reset in mid-burst, a held symbol was taken    Frequency beat marked by tdata[31], unmarked beats          bench ``reset_core``
                 as the next burst's frequency                               discarded while waiting
R2-3   medium    rst_cfg_n changed the loop gain asynchronously inside the   Registers on timed paths between clk_cfg and clk_core       bench ``reset_cfg``, ``counters``;
                 setup window of the core flops                              take a synchronous reset from their own synchronizer,       ``make check-reset-domains`` (RS-2)
                                                                             whose output changes only at an edge (RS-2)
R2-4   medium    Burst order to the decoder was undefined for a long burst   Bursts leave in arrival order                               bench ``order``
                 followed by a short one
=====  ========  ==========================================================  ==========================================================  ==============================================

3. Review of the sizing change
==============================

Setting ACS_UNITS to 2 changed the architecture, so the change was reviewed apart from its design work, against the
requirements, the changed specification and the RTL. R3-1 to R3-3 were found before the RTL freeze and R3-4 to
R3-9 in that review, each with the case that shows it. The review also ran the bench at N = 2, 3 and 4 with a monitor on the
state file (no stale read in 163,520 reads of the workload case) and found no hazard in the bank schedule.

=====  ========  ==========================================================  ==========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                         Cover
=====  ========  ==========================================================  ==========================================================  ==============================================
R3-1   high      Outline derived again from each netlist: the N = 2 die of   Outline fixed in the flow settings at 632 die steps, the    die_area_um2 goal in the sign-off limits, and
                 632 steps is 0.1 um2 under its 3,382,003 um2 goal, and      floorplan reports the utilization that results              the floorplan of the frozen RTL (0.817 mm2,
                 about 3,000 um2 of cell growth moves it one step to                                                                     run place-10) at 632 steps and 53.0% with scan,
                 3,392,714 um2                                                                                                           where the rule would now give 638 steps
R3-2   medium    The three added loop cycles were a bare write delay after   Added cycles split the add-compare-select, the rotation     bench bit-exact at 16.63 Msymbol/s, and the
                 bdm_acs, so S5 kept the add-compare-select and fine phase   and the step inside the loop (specification, section 4)     stage slack at the slow corner after placement
                 update that missed by 0.30 ns on route-2                                                                                (run place-10): S3 +1.27, S4 +2.52, S5 +1.75,
                                                                                                                                         S6 +2.34, S7 +1.23, S8 +1.30 ns
R3-3   low       Scheduler model kept a loop latency of 5 at N = 2, so its   Model derives L = max(G, 5) as the trellis does, mixed      bench at N = 2: group 7 searched in cycle 15,
                 search drain was 14 cycles against the RTL's 17             length table regenerated (specification, section 5.3)       slot done 16, tracer start 18, and model 13.57
                                                                                                                                         against bench 13.57 Msymbol/s on the mixed
                                                                                                                                         case
R3-4   medium    The synthesis figures in sections 1 and 8.1 were those of   Sections 1 and 8.1 and the R3-1 cover take the synthesis    synthesis and floorplan reports of the freeze
                 the netlist before the rotation became a carry-save         of the freeze commit d9c6472; the outline stands            commit (run place-10)
                 reduction (64,566 cells, 0.810 mm2, 52.7% with scan)
                 against 66,615 cells, 0.817 mm2 and 53.0% for the RTL
R3-5   low       The east pin window ended 20 um below the lowest history    Each side window ends 20 um below the channel of the        floorplan check: no west or east signal pin
                 macro, not below its channel, so the 30 decoder pins sat    lowest macro of its column (commit 5d82423)                 beside a macro or its channel, seen to fail
                 at die y 472.8 to 497.2 inside bank 5's channel, and three                                                              on place-10 (33 pins) and on the damaged
                 stream bits sat inside the lowest buffer channel                                                                        database
R3-6   low       Sections 7.3 and 8.2 kept the coordinates of the 1,890 x    Tap and region tables in core microns of the fixed outline  trunk report against the tap table
                 1,418 um plan, so T_OUT at (1100, 360) no longer sat at
                 the history and output corner, and the history column's
                 lowest channel starts at core y 440.3, not 355
R3-7   low       Section 5.3 and the scheduler model gave the tracer about   Model tracer timing follows the RTL; section 5.3            model against a bench monitor, burst by burst:
                 13 cycles a burst; the RTL takes 15 from one trace start    regenerated                                                 workload 10 of 10 and mixed 19 of 20 exact (one
                 to the next with 1-symbol bursts, so 1 cycle of the                                                                     decoder edge on a clk_core edge), trace starts
                 16-cycle slot cadence is left, not 3                                                                                    15 cycles apart with 1-symbol bursts
R3-8   low       The README still described four ACS units (33.0 Msymbol/s   README targets and freeze section from the N = 2 runs       README figures against the bench and the
                 goal, 83,542 cells, the 2,247.84 x 1,685.88 um outline)                                                                 sign-off record of route-8
R3-9   low       The requirements bound the loop at five cycles through the  Section 4 states that the five-cycle bound is the           bench bit-exact against the model on every
                 burst interleave; at N = 2 it takes eight, and section 4    interleave rule G <= L <= G + 1 with four units, and nine   case (a stale state read changes the
                 did not say that five is the four-unit case                 cycles with two                                             survivors)
=====  ========  ==========================================================  ==========================================================  ==============================================

4. First functional ECO
=======================

The STALLS counter and the new ID value (interface description, register map) were first made as an ECO on the signed-off
database. The change was reviewed the same way, with the requirements, the plan of the change and the released documents,
RTL, constraints and flow. Three faults held.

=====  ========  ==========================================================  ==========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                         Cover
=====  ========  ==========================================================  ==========================================================  ==============================================
E1-1   high      New flops appended at the end of the nearest chain: the     New flops are spliced into the chain segment of their own   sign-off slack on the ECO database in func and
                 always-on clk_core flops sit on chain 7, whose end is in    clk_core tree, in the stitch's order, never at a chain's    scan_shift, and the scan shift simulation with
                 the clk_fec tree, so a clk_core flop there meets a 3.75 ns  end or across a lockup latch, and the chain table is        the ECO's chain table
                 output delay on clk_fec and misses setup by about 2 ns      written again for the ECO database
E1-2   high      Fanout never repaired before routing: the stall event       The ECO takes the fill out, places the new cells, repairs   sign-off electrical, placement and routing
                 drives 32 count bits and the word decode 32 read legs       fanout, slew and timing on estimates on new and touched     checks on the ECO database
                 against the fanout limit of 8, and the only repair came     cells, legalizes them, then routes incrementally, repairs
                 after fill and extraction                                   antennas and fills; the extraction only measures
E1-3   medium    A new leaf buffer on the tap net reaches its flops near     New leaves hang from a buffer one level above the leaves    trunk report on the ECO database in func and
                 1.0 ns against the band of 2.40 +/- 0.15 ns, and skew       of the same always-on tree and are padded by whole stages   scan_shift at both corners
                 rises to about 1.5 ns                                       into the band; the frozen check names them as exceptions
=====  ========  ==========================================================  ==========================================================  ==============================================

Runs eco1-1 and route-14 met these covers on the ECO's database (runs/eco1-1.rst, runs/route-14.rst). The counter is now
part of the RTL and the flow builds it with the rest of the block, so the ECO's own scan splice, leaf buffers and repair no
longer run. Its script and patches stay in ``eco/`` and ``flow/eco1*`` and run at commit d064b20.

5. Review of the reset change
=============================

RS-1 and RS-2 are faults of release 1.4, found by working reset cases through its RTL edge by edge. A zero-delay simulation
cannot show them, and static timing did not bound the paths, since each reset pin was bounded only to its synchronizer. The
change that mends them (interface description, section 6) was then reviewed apart from its design work, against the
requirements, the changed documents and the RTL, and RS-3 to RS-6 held.

=====  ========  ==========================================================  ==========================================================  ==============================================
Item   Severity  Failing case                                                Fix                                                         Cover
=====  ========  ==========================================================  ==========================================================  ==============================================
RS-1   high      rst_core_n falls a few hundred ps before clk_fec edge j     Each synchronizer samples its pin with two plain flops,     ``make check-reset-domains`` in CI, which
                 while the decoder takes a beat a cycle: the FIFO's read     so every reset net asserts and releases just after an       refuses release 1.4's RTL with findings on the
                 side clears at once, and the port registers, which only     edge of its clock                                           port registers, and the old synchronizer in
                 rst_fec_n clears, load tvalid with tdata, tuser and tlast                                                               the present RTL with findings on the FIFO's
                 each from the popped word or from word 0                                                                                read side; bench ``reset_core``,
                                                                                                                                         ``reset_all`` and the reset sweeps
RS-2   high      rst_cfg_n falls 50 ps before clk_cfg edge c, LOOP_GAIN at   As RS-1; the synchronous resets take effect at the third    ``make check-reset-domains`` (findings on
                 3: each bit takes its old or its reset value, and a burst   edge after the fall                                         u_regs.loop_gain, step_cost and every counter
                 latches any gain from 0 to 7. The counters do the same                                                                  with the old synchronizer); bench ``reset_cfg``
                 with rst_core_n                                                                                                         crossing rounds, ``counters``
RS-3   medium    With RS-1's fix, the read side still cleared through its    The read side clears synchronously on clk_fec, and full is  sign-off slack of run route-17 in both modes,
                 flops' clear arcs, which static timing does not time, and   held low by the write side's reset net. The write side      which times these paths as D paths; bench
                 the port registers sampled it at the next edge (6.34 ns     keeps its asynchronous clear, since its gated clock stops   ``reset_core``, ``reset_fec``, ``reset_all``,
                 against 9.80 ns in a synthesized slice at the slow corner,  during a core reset (a synchronous clear there left the     ``counters``, which failed on the synchronous
                 untimed); the traceback sampled full the same way after     write pointer set, and old words came out after the         write side
                 rst_fec_n                                                   release)
RS-4   low       A ready or valid output that its register takes high at a2  None; interface section 6 states the pulse, the write       bench ``reset_cfg``, which checks the ports at
                 pulses just after a2 for the reset tree's delay, and a      that holds until a3 and the transfer to offer again         every clk_cfg edge
                 write accepted at a1 is performed at a2 with no response
RS-5   low       A 2 ns pulse on rst_core_n across a clk_core edge but no    None; the minimum lengths stand, and interface section 6    none: outside the specified input
                 clk_fec edge clears the write side only, and 13 stale       and the integration notes state that a shorter pulse can
                 beats follow                                                corrupt the decoder stream
RS-6   low       The pins fall in scan mode and scan_mode falls: every       None; the integration notes state that each reset takes     none: outside the specified sequence
                 reset net follows the synchronizers, releases mid-cycle     effect two edges after the change and that no port may be
                 and asserts again two edges later                           used before the release
=====  ========  ==========================================================  ==========================================================  ==============================================
