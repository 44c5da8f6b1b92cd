==============================================================
Run eco1-2: The First ECO Takes the Start's Equivalent Nets
==============================================================

1. Why
======

eco1-1 missed the ECO's own goal on rerouted nets (1,566 against 1,500, set before the run): synthesis maps the patched
read multiplexer anew, so the cone copy replaced the whole of it (570 gates copied, 528 start cells removed), and sign-off
counts the new and removed nets with those whose wires changed. The goal was kept. This run is the second attempt at it,
made in the ECO script and not in the goal.

2. What changed
===============

A new step, ``flow/eco1_match.tcl`` with ``flow/eco1_match.py`` (make target ``build/natoma_bdm_eco1/reports/eco1_matches.txt``),
runs between the netlist comparison and the ECO stage. It reads both synthesized netlists cut at every register, macro
and port, and simulates 1,024 random words at the cuts. A net of the changed cones whose word equals that of a net of the
start's old cone (the fan-in of the changed register pins, which the change would otherwise remove) is a candidate. Yosys
then proves the candidates (equiv_make and equiv_simple on the two sets of cones); since equiv_make joins each pair's
nets, a pair may be proved only by leaning on another, so refused pairs are dropped and the rest proved again until none
is refused. The ECO stage takes a proved net from the start gate that drives it (found by instance name) and copies
nothing behind it. Source nets that the dead-logic removal takes away are found again by name.

The self-test ``make selftest-eco1-match`` (tests/faults/eco1_match_false_pair.sh, run in CI) forces a false pair (a
NOR against a NAND of the same two registers) and a pair behind it that is equal only if the first is. Both must be
refused and a true pair proved; with a single proof round the pair behind the false one was proved.

3. Run
======

eco1-2 is ``make eco1 THREADS=8`` in the clone that built repeat-1c (runs/repeat-1.rst), whose final database is the
ECO's start, with the working tree of commit 90cc2d0, then ``make eco1-frozen`` and
``signoff run signoff/natoma_bdm_eco1.toml --only frozen,goals,equiv`` with its own --out. It is a development run on the
frozen base, not the clean-clone run of the release.

The first try, with a single proof round, took 86 pairs and failed equiv::

    eco1_match: 785 cone nets, 90 candidates, 86 proved, 4 refused
    eco1: cells added 537, removed 352, resized 1, moved 1; nets rerouted 253, new 537
    FAIL  equiv        5 of 6 items passed, 67 s
            fail registers: 4 of 5916 registers' next states differ from the synthesised netlist:
            u_regs.s_axil_rdata[19]_reg, u_regs.s_axil_rdata[27]_reg, u_regs.s_axil_rdata[3]_reg, u_regs.s_axil_rdata[9]_reg

Four pairs had been proved only on the strength of the four refused ones. With the proof repeated to a fixed point (the
committed script)::

    eco1_match: 3 proof rounds
    eco1_match: 785 cone nets, 90 candidates, 82 proved, 8 refused
    eco1: 33 registers added, 33 pins and 0 outputs changed, 483 cells copied
    eco1: 69 nets taken from proved start gates, 0 proved gates not in the start database
    eco1: 428 cells of the start removed
    eco1: 25 buffered source nets went with the dead logic
    eco1: chain lengths 0:736 1:736 2:736 3:736 4:736 5:736 6:736 7:762
    eco1: 0 new flops on existing leaves, 5 new leaves
    eco1: cells added 580, removed 428, resized 2, moved 1; nets rerouted 254, new 580
    eco1: extracted, slow corner, setup 0.065 ns, hold 0.164 ns
    eco1: extracted, fast corner, setup 1.528 ns, hold 0.051 ns
    eco1_fix: new flops clocked at 2.378 to 2.442 ns, band 2.40 +/- 0.15; clock-pin slew on their leaves up to 60 ps

The make took 16 min (matching under 1 min, ECO stage 12 min, three extraction passes with nothing to repair, finish).

4. Sign-off checks run
======================

::

    PASS  equiv        6 of 6 items passed, 40 s
    FAIL  frozen       6 of 7 items passed, 83 s
            fail listed: 1 frozen.except names that match no change: _072261_

_072261_ is a start cell that the repair resized in place; the frozen check counts no change for it. The generator now
lists only moved cells (commit 90cc2d0), and with that file ``--only frozen,goals`` gave::

    PASS  frozen       7 of 7 items passed, 78 s
            note: placement: frozen.except allows 429 changes
            note: clock_tree: frozen.except allows 44 changes

and the figures cells_added 580, cells_removed 428, cells_resized 2, cells_moved 1, nets_rerouted 1402. The goals on
these five figures pass (800, 600, 10, 10, 1,500); the goals check itself reports an error under ``--only``, since the
included limits' figures (symbol rate, die area) come from checks that were not run.

5. Full sign-off
================

``signoff run signoff/natoma_bdm_eco1.toml`` (own --out) on the same database, with the checkout's pending list still
holding the row of the rerouted-net goal, ended::

    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row natoma_bdm_eco1:goals:nets_rerouted: remove the row
    SIGNOFF FAIL natoma_bdm_eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

Every other check passed, drc and lvs on the GDS that ``make eco1`` streamed among them. The row was removed (commit
6d0fbf5).

6. Not run
==========

The own checks and view checks were not run on this database; the release run route-14 (runs/route-14.rst) runs them on
the same ECO from a clean clone, and its ECO's stage checksums equal this run's.
