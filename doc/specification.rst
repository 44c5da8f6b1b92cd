=====================================
Natoma-BDM Burst Demodulator
=====================================

1. Description
==============

Natoma-BDM is a per-survivor carrier-recovery burst demodulator for the return link of a satellite hub receiver. It takes QPSK
symbols of a group of return carriers from the channelizer, in low-SNR bursts of up to 512 symbols, removes the coarse frequency
that the preamble measured, and searches 16 quantized carrier phase states jointly with the data decisions. Each survivor runs
its own first-order phase loop. The winning path is traced back, the buffered samples are rotated onto it, and soft I/Q with
hard decisions leave through an asynchronous FIFO to the decoder.

The block is built flat as ``natoma_bdm`` in IHP SG13G2. The hub chip carries four of them.

The main figures are listed below.

======================================  ==================================================================
Item                                    Value
======================================  ==================================================================
Core clock (clk_core)                   133.3 MHz (7.5 ns)
Register clock (clk_cfg)                66.7 MHz, edge-aligned to clk_core
Decoder clock (clk_fec)                 100 MHz, asynchronous
ACS units (ACS_UNITS)                   2 (2 to 4 accepted, 4 planned)
Sustained rate, 512-symbol bursts       one symbol per 8 clk_core cycles with two slots (16.7 Msymbol/s)
Throughput goal                         16.5 Msymbol/s on the sustained workload
Burst length                            1 to 512 symbols
Phase states                            16 over one quadrant, 5.625 degrees apart
Memories                                4 x 256x48 burst buffers, 6 x 256x64 history
Standard cells                          66,615 synthesized (about 32,000 planned with four ACS units)
======================================  ==================================================================

2. Operation
============

2.1 Data flow
-------------

A burst arrives on the channelizer stream as one frequency beat followed by its symbols. The frequency beat opens the burst and
takes a free burst buffer. The numerically controlled oscillator (NCO) derotates each symbol by the coarse frequency, and the
buffer stores two derotated symbols per word. A burst waits in its buffer until it is complete and a trellis slot is free.

The trellis engine searches two bursts at a time, interleaved step by step. For each symbol it writes four bits per state to
the survivor history. Once a burst is searched, the tracer reads its history backwards to find the decided path, then forwards,
rotating each buffered symbol by the decided phase and writing the result to the output FIFO. Bursts leave in the order of
their frequency beats, whatever their lengths.

2.2 Units
---------

The units and their regions are listed below. Each region sits behind its own clock gate (section 7.3).

==========================  ==============================================================  ===============
Module                      Function                                                        Region
==========================  ==============================================================  ===============
bdm_axis_in                 port registers, burst framing, tag and length                   always on
bdm_nco                     24-bit phase accumulator, table lookup, complex multiply        input
bdm_burst_buffer (x4)       symbol packing, burst metadata, one user per buffer             buffers
bdm_scheduler               buffer roles, trellis slots, traceback order, gate enables      always on
bdm_trellis                 slot sequencing, symbol prefetch, history output                trellis
bdm_state_file              two banks of 16 states, window read                             trellis
bdm_rotator (x N+2)         rotation by each predecessor's angle, branch metrics            trellis
bdm_acs (x N)               add-compare-select, fine phase update                           trellis
bdm_history                 history word assembly, macro allocation, tracer port            output
bdm_traceback               backward and forward passes, quarter-turn count                 output
bdm_out_rotate              rotation by the decided path, soft and hard output              output
bdm_out_fifo                16 x 26-bit asynchronous FIFO                                   output, clk_fec
bdm_axis_out                decoder port registers, closing beat                            clk_fec
bdm_counters                burst, symbol, drop, cut, stray and stall counters              always on
bdm_regs                    AXI4-Lite slave, loop gain, step cost                           clk_cfg
==========================  ==============================================================  ===============

The cells and macros behind wrappers are bdm_clock_gate, bdm_clock_mux, bdm_sync, bdm_reset_sync, bdm_sram_256x48 and
bdm_sram_256x64. The shared sine and cosine table is bdm_sincos with the generated ROM bdm_sincos_rom.

3. Arithmetic
=============

All arithmetic is two's complement. In this section ``>>>`` is an arithmetic right shift, which rounds towards minus infinity,
and sat\ :sub:`n` clamps to the n-bit signed range. These definitions are bit-exact and the reference model follows them.

3.1 Sine and cosine table
-------------------------

The table holds SIN[i] = floor(2047 sin(pi i / 512) + 0.5) for i = 0 to 256. A 10-bit angle p (1/1024 turn) is split into the
quadrant q = p[9:8] and the index i = p[7:0], and gives the cosine C and sine S below, both 12-bit signed.

=====  ===========  ===========
q      C            S
=====  ===========  ===========
0      SIN[256-i]   SIN[i]
1      -SIN[i]      SIN[256-i]
2      -SIN[256-i]  -SIN[i]
3      SIN[i]       -SIN[256-i]
=====  ===========  ===========

Every rotation in the block turns a sample y by minus the angle of p and rounds at bit 11:

    u\ :sub:`i` = (y\ :sub:`i` C + y\ :sub:`q` S + 1024) >>> 11,  u\ :sub:`q` = (y\ :sub:`q` C - y\ :sub:`i` S + 1024) >>> 11

3.2 NCO
-------

The phase accumulator is 24 bits wide, in turns times 2\ :sup:`24`. It is zero for the first symbol of a burst and advances by
the burst's frequency f after each symbol. The table angle is the top ten bits of the phase, truncated. The rotated sample is
saturated to 12 bits (sat\ :sub:`12`) before it is stored.

3.3 Phase states and branches
-----------------------------

QPSK looks the same after a quarter turn, so the 16 states cover one quadrant and state s stands for the coarse angle s x 1024
in units of 2\ :sup:`-16` turn (5.625 degrees). A survivor holds a path metric PM (18 bits, modulo 2\ :sup:`18`), a fine
phase phi (10 bits signed, -512 to 511 in 2\ :sup:`-16` turn) and a wrap flag w (-1, 0 or +1).

State s has three predecessors p = s - d (mod 16), with the step d = +1, 0 or -1. A step across the wrap between states 15
and 0 is a quarter turn, which relabels the data decision. For symbol y and predecessor p the branch is computed as follows.

1. The predecessor angle is A = (1024 p + phi\ :sub:`p`) mod 2\ :sup:`16`, and the table angle is ((A + 32) >> 6) mod 1024.
2. The rotation of section 3.1 gives u, 13 bits wide and not saturated.
3. The step is applied by constant multiplication with c = 1019 and s = 100 (cos and sin of 5.625 degrees times 1024).
   For d = +1, z\ :sub:`i` = (c u\ :sub:`i` + s u\ :sub:`q` + 512) >>> 10 and z\ :sub:`q` = (c u\ :sub:`q` - s u\ :sub:`i` + 512) >>> 10.
   For d = -1 the signs of the s terms are swapped. For d = 0, z = u.
4. The decision qd is the quadrant of z, numbered counter-clockwise from 0 for (+, +) to 3 for (+, -). Zero counts as positive.
5. The branch metric is m = \|z\ :sub:`i`\| + \|z\ :sub:`q`\|, the correlation with the decided point.
6. The decision-directed phase error is e = z\ :sub:`q` sgn(z\ :sub:`i`) - z\ :sub:`i` sgn(z\ :sub:`q`), with sgn(0) = +1.

3.4 Add-compare-select
----------------------

Each candidate is cand(d) = PM\ :sub:`p` + m - P [d != w\ :sub:`p`] modulo 2\ :sup:`18`, where P is the step cost. A jump in
total phase costs P, except the step that continues a wrapped fine phase (d = w\ :sub:`p`), which is free. The step cost keeps
the winning path from slipping by quarter turns at low SNR, while a residual frequency can still move it across states.

The compare uses the signed 18-bit difference. The candidate with d = 0 is taken first, d = +1 replaces it when strictly
greater, and d = -1 then replaces the winner when strictly greater. The fine phase of the new survivor is

    phi' = phi\ :sub:`p` + clamp(e >>> gain, -511, 511)

and it is wrapped by one step. If phi' >= 512, phi = phi' - 1024 and w = +1. If phi' < -512, phi = phi' + 1024 and w = -1.
Otherwise phi = phi' and w = 0. The wrap keeps the total phase of the stepping branch continuous, so a residual frequency moves
the winning path across states. At the first symbol of a burst every predecessor reads as PM = 0, phi = 0 and w = 0. Path
metrics are never normalized, because the modulo compare is exact while the spread of live metrics stays below 2\ :sup:`17`.

The history nibble of state s is {dcode, qd} of the winning branch, with dcode 00 for d = 0, 01 for d = +1 and 11 for d = -1.
After the last symbol the final state is found by starting at state 0 and moving to each later state whose metric is strictly
greater.

3.5 Traceback and output
------------------------

The backward pass starts from the final state at the last symbol. For each symbol k it takes the nibble of the current state
s\ :sub:`k`, records s\ :sub:`k`, d\ :sub:`k` and qd\ :sub:`k` in bits [7:0] of the history word, and moves to
s\ :sub:`k` - d\ :sub:`k`.

The forward pass runs from the first symbol with a quarter-turn count Q = 0 (mod 4). For symbol k, with predecessor
p = s\ :sub:`k` - d\ :sub:`k`:

1. The hard decision is (qd\ :sub:`k` - Q) mod 4.
2. Q advances by +1 when p = 15 and d = +1, and by -1 when p = 0 and d = -1.
3. The buffered symbol is rotated (section 3.1) by the table angle 16 ((s\ :sub:`k` + 16 Q) mod 64).
4. The soft output is sat\ :sub:`7`\ ((u + 16) >>> 5) for each of I and Q.

The fine phase is not replayed, so the soft output lies within half a step (2.8 degrees) plus the loop lag of the survivor's
phase, and in rare cases near a decision boundary its quadrant can differ from the hard decision.

4. Trellis schedule
===================

The N ACS units process states N g to N g + N - 1 in cycle g of a step, so a step takes G = ceil(16 / N) cycles. Two bursts
are interleaved, one in each half of a 2G-cycle frame, and each has its own bank of the state file. A bank is read in cycles 0
to G - 1 of its step and its first write becomes visible in cycle L, the loop latency. The first write must follow the last
read and the last write must precede the next read at 2G, so G <= L <= G + 1. The five-cycle bound of the loop is this rule
with four units, and with two units the interleave allows up to nine cycles. The loop also needs five stages, so
L = max(G, 5), and no bypass is needed.

The block is built with N = 2, so G = 8 and L = 8. Its survivor loop has the eight stages below. The age counts cycles after
S1, and group g enters S1 in cycle g of the step.

=====  ===  ======================================================================================================
Stage  Age  Work
=====  ===  ======================================================================================================
S1     0    window read of predecessors 2g - 1 to 2g + 2, predecessor angles
S2     1    sine and cosine lookup
S3     2    first half of the rotation, the twelve partial products and the offset reduced to a carry-save pair
S4     3    second half of the rotation, the carry-save pair added to u
S5     4    step rotation of the up and down branches resolved to z (section 3.3), while the hold branch waits
S6     5    decision, branch metric and phase error of each branch, path metrics charged with the step cost
S7     6    add, with the three candidates, the three compares and the three fine phase updates registered
S8     7    select, wrap and state write
=====  ===  ======================================================================================================

The write of group 0 becomes visible in cycle 8, one cycle after the last read of the step, and the write of group 7 in
cycle 15, one cycle before the next step reads group 0. With N = 4 (L = 5) the same work takes five stages, in which S3 holds
the whole rotation, S4 the step rotation with the decision, branch metric and phase error, and S5 the add, compare, select,
fine phase update and state write. With N = 3 (L = 6) only the add-compare-select is split, as in S7 and S8. The parameter
options are listed below.

===========  =====  =====  ==================================  =============================  ==================
ACS_UNITS    G      L      Stages split inside the loop        Cycles per symbol (two slots)  Rate at 133.3 MHz
===========  =====  =====  ==================================  =============================  ==================
4            4      5      none                                4                              33.3 Msymbol/s
3            6      6      add-compare-select                  6                              22.2 Msymbol/s
2            8      8      add-compare-select, rotation, step  8                              16.7 Msymbol/s
===========  =====  =====  ==================================  =============================  ==================

With N = 3 the 16 states do not fit 16/3 cycles, because state 15 would be read after state 0 is rewritten (L = 5) or
written after the next step's first read (L = 6 with G = 5). N = 3 therefore takes 6 cycles a step.

After the last step of a burst, the final state search of section 3.4 reads each group at age L, one cycle after its write.
With N = 2 group 7 is searched in cycle 15 of that step, the slot reports done in cycle 16 and the tracer can start in
cycle 18. The slot's next burst enters S1 in cycle 32 at the earliest, two frames after the last step.

5. Scheduling and throughput
============================

5.1 Roles and order
-------------------

A buffer is free, filling, ready, searched, done or traced. A new burst takes the lowest-numbered free buffer. When no buffer is
free, s_axis_tready stays low between bursts. A ready burst starts its search in a free slot (slot 0 first) only once it is
complete, oldest first. The tracer takes bursts strictly in arrival order, so a short burst that finishes its search early waits
for the longer one ahead of it.

History is allocated by macro. A burst takes the lowest-numbered free 256x64 macro for symbols 0 to 255 when its search starts
and a second one as it reaches symbol 256 (requested with step 255, so a prompt grant costs no frame). When both slots ask in one cycle, slot 0 is served first. A slot with no macro
skips its steps until one is free. A macro is freed once the forward pass has sent its last symbol.

5.2 Budget
----------

The budget for back-to-back 512-symbol bursts is worked out below.

=======================================================  ================
Stage                                                    Cycles per burst
=======================================================  ================
Trellis share (G = 8, two bursts in a 16-cycle frame)    4,096
Backward pass (two cycles a symbol)                      1,024
Forward pass, limited by the FIFO read (0.75 per cycle)  683
Output total, must stay under the trellis share          1,707
=======================================================  ================

Four buffers and six macros cover one burst filling, two searched and one traced. A slot that finishes a burst starts its next
one frame later than a continuous search would (section 4), which costs 8 cycles a burst with two slots, so back-to-back
bursts take 4,104 cycles each (16.63 Msymbol/s). The 16.5 Msymbol/s goal allows at most 41 cycles a burst above the trellis
share.

5.3 Mixed lengths
-----------------

Mixed lengths add per-burst overhead, and a short burst keeps its buffer until the longer burst ahead of it has been traced.
The rates below come from the cycle-level scheduler model (model/scheduler_model.py) with N = 2 and a 10 ns clk_fec. The
model follows the RTL's registers for the input framing, slot starts, trellis clock gate, macro grants, tracer passes and
output FIFO. With the testbench's clk_fec it gives the same slot, trace start and trace done cycles as the RTL for every burst
of the workload and mixed cases. The rates are limited by the trellis slots and the four buffers, not by the history
macros, for which fewer than 0.1% of the random mix's steps wait. Each row holds n bursts (32 back to back, 48 for each pair
of lengths in turn, 200 random and 2,000 of 1 symbol), and its rate is taken at the decoder port from the last beat of burst
n/4 to that of burst n. The random row gives the mean and range over 20 draws of 200 uniform lengths, with seeds 1 to 20 of
the model's generator.

=============================  ======================  ==================
Burst lengths                  Msymbol/s               Cycles per symbol
=============================  ======================  ==================
512 back to back               16.63                   8.02
512 and 64 in turn             14.72                   9.06
512 and 16 in turn             13.49                   9.88
512 and 1 in turn              13.11                   10.17
random 1 to 512                15.56 (15.13 to 15.95)  8.57
1 only                         8.33                    16.0
bench mixed case (20 bursts)   13.56                   9.83
=============================  ======================  ==================

The tracer takes a burst of n symbols as follows. Its backward pass reads two words in each four-cycle round and ends
2n + 3 cycles after trace_start, or 2n + 4 for odd n. The forward pass then issues one read a cycle while the write-side
FIFO level stays under 11, and each read becomes a FIFO write 6 cycles later, so the first beat is written 7 cycles after
the backward pass ends. The level counts the write of the same cycle and sees the read pointer through its two-register
synchronizer. trace_done follows the last write by one cycle, and the next trace_start can follow trace_done by one cycle.

No mix deadlocks. With only 1-symbol bursts each slot takes a new burst every second frame (32 cycles), which sets the rate at
16 cycles a burst. The tracer takes 15 cycles from one trace_start to the next (14 to trace_done), so it keeps up with one
cycle to spare. The bench's mixed case holds 20 bursts of 512, 64, 512, 64, 512, 1, 512, 64, 1, 1, 512, 16, 512, 64, 512,
1, 64, 512, 64 and 512 symbols, and its rate is taken from the end of the second burst to the end of the last, as the bench
measures it.

5.4 Step cost and loop gain
---------------------------

The reset values of STEP_COST (320) and LOOP_GAIN (4, a gain of 2^-4) come from the slip-rate simulation of the reference
model (model/slip_rate.py) at Es/N0 = 3 dB with a symbol magnitude of 1000, over 4,000 bursts of 512 symbols per setting.
Each component carries Gaussian noise of standard deviation 1000 / sqrt(2 Es/N0). A slip is a change of the majority
rotation between consecutive 32-symbol blocks of a burst. The slips per 1,000 bursts for a few settings are listed below.

==========  ====  ==================  ==========================
Step cost   Gain  Constant phase      Residual 1e-3 turns/symbol
==========  ====  ==================  ==========================
0           2^-3  2,739               2,903
256         2^-3  103                 447
320         2^-4  23                  365
384         2^-2  38                  362
512         2^-3  10                  600
==========  ====  ==================  ==========================

A residual of 1e-3 turns per symbol at 3 dB is hard for this loop, and about a third of such bursts slip once whatever the
setting. The step cost scales with the signal amplitude, because the block has no gain control.

6. Memories
===========

Every macro sits behind a wrapper, which ties the BIST inputs low, A_DLY high and the bit mask to ones, and registers A_DOUT in
the macro's channel before any selection. The macros are listed below.

=========  ================================  ==================  ===========================================
Instances  Macro                             Size (um)           Use
=========  ================================  ==================  ===========================================
4          RM_IHPSG13_1P_256x48_c2_bm_bist   596.48 x 118.78     one burst each, two symbols per word
6          RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78     survivor history, 256 symbols each
=========  ================================  ==================  ===========================================

Word w of a burst buffer holds symbol 2w in bits [23:0] and symbol 2w + 1 in bits [47:24], each as {Q, I}. History word k
of a burst holds the nibble of state s in bits [4s+3:4s]. A read request registered in cycle t gives its data in cycle t + 3
(macro access, output register in the channel, selection register).

At the slow corner the read takes 5.15 to 5.43 ns and the address and data hold is 0.84 to 0.96 ns, so the macros are
clocked about 0.3 ns before the flops.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has four clocks, listed below. Each enters through bdm_clock_mux, which selects scan_clk when scan_mode is high.

=========  =========  ======================  =====================================================
Clock      Period     Entry                   Relation
=========  =========  ======================  =====================================================
clk_core   7.5 ns     south edge, middle      reference
clk_cfg    15.0 ns    south, beside clk_core  divided by two from the same source, paths timed
clk_fec    10.0 ns    east edge               asynchronous, crosses only in the FIFO and resets
scan_clk   40.0 ns    south edge              drives every tree in scan_shift
=========  =========  ======================  =====================================================

7.2 Resets
----------

Each reset pin is sampled by bdm_reset_sync, two plain flip-flops, in its own domain. rst_core_n and rst_fec_n are each also
synchronized into the other FIFO domain, and either clears both FIFO pointers and their synchronizers. Every reset net is the
output of a synchronizer's second stage, so it asserts and releases just after an edge of its clock, and no register samples
logic that a reset clears at an arbitrary point of a cycle. A register's asynchronous clear acts through its clear arc, which
static timing does not cover, so where a register of one reset domain samples logic of another, that logic clears
synchronously: the FIFO's read side, which the decoder port registers sample, and the registers that drive a timed path
between clk_cfg and clk_core (loop gain, step cost and the counters). The FIFO's write side keeps its asynchronous clear,
because the output region's clock is gated off during a core reset, and its full flag, which the traceback samples, is held
low by the write side's reset net while that reset lasts. The clocks must run during a reset. The own check
``make check-reset-domains`` holds the RTL to the first rule. The behaviour of each reset alone is given in the interface
description (section Resets). In scan_mode the synchronizers are bypassed, so that the reset pins act directly. The change
from func to scan_shift is static and is followed by a reset.

7.3 Clock trunk plan
--------------------

clk_core runs from its entry at the middle of the south edge through the scan mux and a root buffer to a hub level with the
lowest tap, and from there over one arm to each of the four region taps. Each tap drives one bdm_clock_gate (sg13g2_slgcp_1
with its test enable on scan_en) with a local tree below it, and an ungated tree for the always-on registers of that area.
Every local tree has four buffer levels of fanout 8 at most, each buffer at the centre of its loads, and a branch longer than
650 um gets repeaters. The trees are built from the leaves up, and no cluster takes sinks from two SRAM channels or from a
channel and the open core, since a channel opens only at its mouth: a channel's nodes join the open core, clustered at its
mouth, once they fit under one buffer. Short branches are then padded with buffers up to the leaf latency, so that gated,
ungated and SRAM branches end together. After routing, the ECO stage measures every branch on the extracted wires and pads the
early ones again towards the same targets. The SRAM clock pins hang on the gated branch of their region, each behind a buffer at the mouth of its
channel, about 0.3 ns ahead of the flops.

Leaf clusters are bounded by their span as well as by the fanout. A leaf buffer (sg13g2_buf_8) stands at the centroid of at
most eight sinks whose half-perimeter S is at most 450 um, and a cluster over that bound is halved until each part fits, so
that spread sinks get more clusters rather than longer leaf nets. The bound keeps the far sink's clock-pin slew near 80 ps at
typical, about half of sign-off's 150 ps, and leaves the rest for the leaf's input slew, routing detours and coupling. The
terms of the estimate are listed below.

==============================  ======================  ===================================================================
Term                            Value at typical        Source
==============================  ======================  ===================================================================
Leaf driver output transition   14 ps + 0.485 ps/fF     sg13g2_buf_8, rising, input transition up to 0.1 ns
Clock wire resistance r         2.49 ohm/um             the flow's clock wire estimate from the kit's extraction fit
Clock wire capacitance c        0.145 fF/um             the flow's clock wire estimate from the kit's extraction fit
Sink clock pin                  3 fF                    sg13g2_sdfrbpq_1 CLK
Leaf wire length                1.3 S                   Steiner length of eight sinks, with a margin for detours
Path to the far sink P          0.7 S                   route-7's leaf nets, 0.64 to 0.85 S
==============================  ======================  ===================================================================

The load is C = 1.3 S c + 8 x 3 fF, and the driver's transition is s\ :sub:`d` = 14 ps + 0.485 ps/fF x C. The wire adds
about ln 9 times its Elmore delay to the far sink, T = r P (c P / 2 + 3 fF), and the two combine as
s = (s\ :sub:`d`\ :sup:`2` + (2.2 T)\ :sup:`2`)\ :sup:`1/2`. At S = 450 um this gives C = 109 fF, s\ :sub:`d` = 67 ps,
T = 20 ps and s = 80 ps. For route-7's widest leaf (clk_core_output_gated_l1_10, S = 661 um) it gives 126 ps, against
146.6 ps measured after routing, where the leaf's input slew and its detours add the rest.

The taps are listed below, at the slow corner. Coordinates are in core microns of the outline in section 8.1.

=====  =====================================  =================================  ===========  ================  ================
Tap    Place (core um)                        Drives                             Tap latency  Flop leaves       SRAM clock pins
=====  =====================================  =================================  ===========  ================  ================
T_IN   input region (235, 420)                input gate, west port registers    1.10 ns      2.40 +/- 0.15 ns  none
T_BUF  buffer channel mouths (620, 1200)      buffer gate, four SRAM clocks      1.15 ns      2.40 +/- 0.15 ns  2.10 +/- 0.10 ns
T_TRL  trellis centre (900, 445)              trellis gate, scheduler, counters  0.85 ns      2.40 +/- 0.15 ns  none
T_OUT  history and output corner (1325, 445)  output gate, six SRAM clocks       0.85 ns      2.40 +/- 0.15 ns  2.10 +/- 0.10 ns
=====  =====================================  =================================  ===========  ================  ================

The tap points were scaled from the first outline to the fixed one of section 8.1 and then set against its macro columns. T_BUF
stands 24 um east of the buffer column at its mid-height, and T_OUT at the corner where the history column meets the output
region.

The scheduler computes each gate enable one cycle ahead, and a register beside each gate, on a balanced ungated leaf, retimes
it. The long path from the scheduler is then a full cycle between flops, and the enable reaches the gate while its clock is
high, which the latch in the gate holds out. With no burst pending every gate is closed.

The port registers sit at the mean, since the port budgets count from the mean arrival. The clk_cfg tree is balanced to the
clk_core leaves. The clk_fec tree is balanced so that scan_clk, which drives all four trees in scan_shift, keeps 0.6 ns of
skew, and scan_clk reaches the clk_fec mux at the east pin over its own repeaters. The built trunk is checked against the
limits below in both modes and at both corners. The tap latencies and the leaf bands of the tap table hold at the slow corner
in func.

===================================================  ===============
Figure                                               Limit
===================================================  ===============
Tap place, gate centre against the planned point     20 um at most
Tap latency against the plan, slow corner            0.10 ns at most
clk_core insertion over flops and SRAM clock pins    3.0 ns at most
clk_core skew over flops and SRAM clock pins         0.6 ns at most
clk_cfg leaves against the clk_core flop mean        0.3 ns at most
scan_clk skew over every tree in scan_shift          0.6 ns at most
===================================================  ===============

The first plan gave every tap 1.1 ns and every flop 2.2 ns, which leaves 1.1 ns for each regional tree and proved
unbuildable. On the placed N = 2 netlist at the slow corner (placement estimates), the trees that reach every sink of a region
in four levels take 1.0 to 1.2 ns from T_IN and T_BUF and 1.5 ns from T_TRL and T_OUT, whose farthest sinks lie 0.8 to 1.0 mm
away, and the arm to T_BUF alone takes 1.0 ns. The leaves therefore move to 2.4 ns and the SRAM clock pins to 2.1 ns, and each
tap takes the latency that its own tree leaves free. Every clk_core sink then stays within 2.55 ns, inside the 3.0 ns insertion
budget, and within 0.55 ns of spread against the 0.6 ns skew limit. This plan was set before the placement of the frozen RTL.

The trunk that flow/cts.tcl built on that netlist (run cts-5, placement estimates, 5% derate) is compared with the plan
below. Flop leaves include the ungated ones of each tap.

=====  ========  ========  ===============  ===============  ===============  ===============
Tap    Slow tap  Fast tap  Slow flops       Slow SRAM pins   Fast flops       Fast SRAM pins
=====  ========  ========  ===============  ===============  ===============  ===============
T_IN   1.16 ns   0.57 ns   2.36 to 2.48 ns  none             1.14 to 1.21 ns  none
T_BUF  1.15 ns   0.61 ns   2.33 to 2.47 ns  2.11 to 2.14 ns  1.16 to 1.29 ns  1.03 to 1.06 ns
T_TRL  0.83 ns   0.39 ns   2.33 to 2.46 ns  none             1.05 to 1.18 ns  none
T_OUT  0.84 ns   0.40 ns   2.33 to 2.46 ns  2.06 to 2.13 ns  1.10 to 1.21 ns  0.95 to 1.04 ns
=====  ========  ========  ===============  ===============  ===============  ===============

Over every clk_core flop and SRAM clock pin the skew is 0.42 ns at the slow corner and 0.33 ns at the fast, and the insertion
is at most 2.48 ns. The SRAM clock pins lead the flop mean by 0.29 ns, the clk_cfg leaves lie within 0.05 ns of the clk_core
flop mean, and scan_clk has 0.42 ns and 0.33 ns of skew in scan_shift. Run route-2 built the first plan with its regional
trees balanced only at their heads, and its routed leaves spread by about 0.5 ns in each region (1.01 ns of skew), so the
routed trunk is judged again on extracted parasitics.

The routed trunk of run route-4 (extracted parasitics as sign-off writes them, 5% derate, func) is compared with the plan
below. Its trunk report (make own-checks) fails with 9 faults, and the miss is open.

=====  ========  ========  ===============  ===============  ===============  ===============
Tap    Slow tap  Fast tap  Slow flops       Slow SRAM pins   Fast flops       Fast SRAM pins
=====  ========  ========  ===============  ===============  ===============  ===============
T_IN   0.94 ns   0.41 ns   2.02 to 2.23 ns  none             0.88 to 0.96 ns  none
T_BUF  0.99 ns   0.43 ns   1.95 to 2.48 ns  1.81 to 1.82 ns  0.86 to 1.13 ns  0.77 to 0.78 ns
T_TRL  0.77 ns   0.33 ns   2.06 to 2.38 ns  none             0.88 to 1.01 ns  none
T_OUT  0.79 ns   0.34 ns   2.18 to 2.89 ns  2.09 to 2.18 ns  0.92 to 1.42 ns  0.87 to 0.92 ns
=====  ========  ========  ===============  ===============  ===============  ===============

Every gate stands within 7 um of its planned point and every sink within the 3.0 ns insertion budget (2.89 ns slow, 1.42 ns
fast), and clk_cfg's leaves lie 0.12 ns (slow) and 0.04 ns (fast) from the clk_core flop mean. The taps come 0.07 to 0.16 ns
early and the flop bands reach from 1.95 to 2.89 ns, so the clk_core skew is 1.08 ns at the slow corner and 0.64 ns at the
fast. The routed clock wires are faster than the placement estimates on which the trees were padded, and the read registers
under the history SRAM pins hang at the far end of leaf nets that run along the channels (T_OUT's late leaves).

Run route-7 (release 1.1, commit 036802b) built the trees with channel-aware clusters filled to the fanout, and balanced them
again in the ECO on the extracted wires. Its trunk report found one fault, T_OUT's flop leaves at 2.329 to 2.588 ns, behind
padding under a level-2 net whose third leaf spanned 661 um and sat 3.4 ps under the clock-pin slew limit.

Run route-8 (release 1.2, one ``make signoff`` from a clean clone at commit 68aae6b; trunk report of
``make own-checks`` on sign-off's extraction, 5% derate), built the leaf clusters under the span bound above, kept the SRAM
channels to their own cells and balanced the trees again in the ECO:

=====  ========  ========  ===============  ===============  ===============  ===============
Tap    Slow tap  Fast tap  Slow flops       Slow SRAM pins   Fast flops       Fast SRAM pins
=====  ========  ========  ===============  ===============  ===============  ===============
T_IN   1.07 ns   0.46 ns   2.35 to 2.49 ns  none             1.01 to 1.07 ns  none
T_BUF  1.13 ns   0.49 ns   2.29 to 2.43 ns  2.01 to 2.05 ns  0.98 to 1.05 ns  0.85 to 0.87 ns
T_TRL  0.79 ns   0.34 ns   2.29 to 2.48 ns  none             0.95 to 1.07 ns  none
T_OUT  0.79 ns   0.34 ns   2.31 to 2.49 ns  2.16 to 2.36 ns  0.99 to 1.08 ns  0.86 to 1.10 ns
=====  ========  ========  ===============  ===============  ===============  ===============

=========================================  ===============  ===============  ===============
Figure                                     Slow corner      Fast corner      Limit
=========================================  ===============  ===============  ===============
clk_core skew, flops and SRAM clock pins   0.482 ns         0.249 ns         0.6 ns
clk_core insertion                         2.491 ns         1.101 ns         3.0 ns
clk_cfg leaves against the clk_core mean   0.051 ns         0.028 ns         0.3 ns
scan_clk skew in scan_shift                0.482 ns         0.249 ns         0.6 ns
clk_fec skew                               0.010 ns         0.008 ns         0.6 ns
=========================================  ===============  ===============  ===============

Every gate stands within 9 um of its planned point, every tap within 0.07 ns of its planned latency, every flop leaf inside
its band, and every figure above within its limit. One fault was left: the six history SRAM clock pins came 2.160 to
2.364 ns against 2.10 +/- 0.10 ns. They hung on one root buffer at the history column's south-west corner, whose net runs
1 mm up the column's west side to the six mouth buffers, and the ECO's clock balance judged them against the flop window of
0.15 ns rather than their own 0.10 ns. Resizing two buffers on that path in a last ECO stage moved the pins in the ECO's
own estimate, but on run route-8c, once their nets were routed again, one pin read 1.911 ns and the skew 0.645 ns
(runs/route-8.rst, section 5), so the resizing was taken out.

Run route-10 (release 1.3, one ``make signoff`` from a clean clone at commit d12e5a3; trunk report of
``make own-checks`` on sign-off's extraction, 5% derate), balances each SRAM branch on its own in the ECO against the SRAM
band, hangs the SRAM chains on a spine of nets of at most 450 um (the leaf span bound above), and trims the SRAM clock
pins, and any flop leaf at its band's edge, in two passes of the ECO fix stage on extractions (runs/route-10.rst). The tree
builder is unchanged:

=====  ========  ========  ===============  ===============  ===============  ===============
Tap    Slow tap  Fast tap  Slow flops       Slow SRAM pins   Fast flops       Fast SRAM pins
=====  ========  ========  ===============  ===============  ===============  ===============
T_IN   1.08 ns   0.46 ns   2.35 to 2.51 ns  none             1.00 to 1.07 ns  none
T_BUF  1.15 ns   0.50 ns   2.31 to 2.46 ns  2.12 to 2.14 ns  0.98 to 1.07 ns  0.91 to 0.92 ns
T_TRL  0.78 ns   0.34 ns   2.28 to 2.50 ns  none             0.95 to 1.06 ns  none
T_OUT  0.79 ns   0.34 ns   2.33 to 2.52 ns  2.06 to 2.15 ns  1.00 to 1.13 ns  0.88 to 0.94 ns
=====  ========  ========  ===============  ===============  ===============  ===============

=========================================  ===============  ===============  ===============
Figure                                     Slow corner      Fast corner      Limit
=========================================  ===============  ===============  ===============
clk_core skew, flops and SRAM clock pins   0.462 ns         0.251 ns         0.6 ns
clk_core insertion                         2.523 ns         1.126 ns         3.0 ns
clk_cfg leaves against the clk_core mean   0.033 ns         0.022 ns         0.3 ns
scan_clk skew in scan_shift                0.462 ns         0.250 ns         0.6 ns
clk_fec skew                               0.012 ns         0.009 ns         0.6 ns
=========================================  ===============  ===============  ===============

Every gate stands within 9 um of its planned point, every tap within 0.07 ns of its planned latency, and every flop leaf
and SRAM clock pin inside its band: the trunk report passes in func and scan_shift. The plan did not move.

The ECO fix stage runs three passes on extractions. It trims a net of leaves that are all early or all late as a whole with
stages of its driver's master, splits a net of wholly late leaves between its driver and a twin, and in its last pass trims
only SRAM clock pins outside their band, since no later pass measures that pass's edits. The hold stage that follows edits no
clock cell. The shipped block, run route-17 (release 1.5; trunk report on sign-off's extraction), gives:

=====  ========  ========  ===============  ===============  ===============  ===============
Tap    Slow tap  Fast tap  Slow flops       Slow SRAM pins   Fast flops       Fast SRAM pins
=====  ========  ========  ===============  ===============  ===============  ===============
T_IN   1.07 ns   0.46 ns   2.33 to 2.50 ns  none             0.99 to 1.06 ns  none
T_BUF  1.14 ns   0.49 ns   2.30 to 2.49 ns  2.11 to 2.14 ns  0.98 to 1.09 ns  0.90 to 0.92 ns
T_TRL  0.78 ns   0.33 ns   2.28 to 2.49 ns  none             0.96 to 1.06 ns  none
T_OUT  0.80 ns   0.34 ns   2.35 to 2.50 ns  2.04 to 2.14 ns  1.01 to 1.14 ns  0.84 to 0.91 ns
=====  ========  ========  ===============  ===============  ===============  ===============

=========================================  ===============  ===============  ===============
Figure                                     Slow corner      Fast corner      Limit
=========================================  ===============  ===============  ===============
clk_core skew, flops and SRAM clock pins   0.461 ns         0.296 ns         0.6 ns
clk_core insertion                         2.502 ns         1.139 ns         3.0 ns
clk_cfg leaves against the clk_core mean   0.021 ns         0.016 ns         0.3 ns
scan_clk skew in scan_shift                0.460 ns         0.296 ns         0.6 ns
=========================================  ===============  ===============  ===============

7.4 Modes
---------

The two modes are func and scan_shift. Scan uses mux-D flops in eight chains of about 600 flops, each inside one clock tree,
with a lockup latch wherever a chain changes trees. No chain ends on the first stage of a synchronizer.

8. Floorplan
============

8.1 Outline
-----------

The outline is rectangular at 4:3 and sized for 52% starting utilization. The plan estimate is 0.55 mm\ :sup:`2` of cells
(4,800 scan flops at 63.5 um\ :sup:`2` and 27,200 other cells at about 9 um\ :sup:`2`) and 0.842 mm\ :sup:`2` of macros,
which gives a core of about 2.68 mm\ :sup:`2`, or 1,890 x 1,418 um. The first synthesis replaces the estimate, and the outline
is fixed at RTL freeze.

The first synthesis of the full RTL with four ACS units (commit 5e7077c, run place-1) counted 83,552 cells, 2.6 times the
planned 32,000. Six exact 12 x 12 complex rotations in the trellis, with the NCO's and the output rotation's, take most of it.
The number of ACS units is set within its accepted range of 2 to 4 to come nearest the planned size, which gives N = 2, and the
planned size is corrected to the N = 2 count. Nothing is added or removed to reach a size. The synthesis figures
(flow/synth.tcl, slow-corner cells) are listed below.

============================================  ========  ===================  =============  ======
Netlist                                       Cells     Cell area            Trellis cells  Flops
============================================  ========  ===================  =============  ======
N = 4                                         83,552    0.971 mm\ :sup:`2`   57,747         5,506
N = 2, added loop cycles as a write delay     65,746    0.786 mm\ :sup:`2`   40,023
N = 2, added loop cycles inside the loop      64,566    0.810 mm\ :sup:`2`   39,246         5,903
N = 2, rotation as a carry-save reduction     66,615    0.817 mm\ :sup:`2`   41,063         5,881
Frozen RTL, constants removed in synthesis    65,403    0.811 mm\ :sup:`2`                  5,881
============================================  ========  ===================  =============  ======

The last two rows are the RTL frozen at commit d9c6472 (run place-10), before and after synthesis stopped leaving inverters
and buffers on tie cells (commit f3d8cb8, after run route-4). Its loop stages have at least 1.2 ns of slack at the slow
corner after placement (section 4). Sign-off accepts at most 96,000 synthesized cells, 1.5 times the 64,000 of the sign-off
limits.

The outline was derived from the first N = 2 synthesis at 52% starting utilization, with the 13% that scan replacement adds to
the cell area, and came to 632 die steps. It is fixed in the flow settings at RTL freeze and is not derived again from later
netlists, because that die held only while the cell area stayed below about 0.789 mm\ :sup:`2`, and one more step would have
taken it past its area goal. The floorplan reports the utilization that results. The outline is listed below.

=====================================  ====================================================
Item                                   Value
=====================================  ====================================================
Die steps                              632, fixed in the flow settings
Die (4:3)                              2,123.52 x 1,592.64 um (3,382,002.9 um\ :sup:`2`)
Die area goal                          at most 3,382,003 um\ :sup:`2`
Core                                   2,113.92 x 1,577.52 um (3.335 mm\ :sup:`2`)
Macro area                             0.842 mm\ :sup:`2`
Utilization with scan                  53.0% with the frozen RTL (run place-10)
=====================================  ====================================================

The plan coordinates in sections 7.3 and 8.2 scale with the outline.

8.2 Regions
-----------

The floorplan follows the data flow from west to east with the clock entering at the middle of the south edge. All signal
pins of both macros lie on Metal2 along one long edge, and Metal1 to Metal4 are blocked over the macro, so nets leave along the
channel on Metal3 and Metal5. Every macro has a channel of its own, 70 um wide (about 330 horizontal tracks for its 108 or 140
nets), which holds its output register, tie cells and hold buffers. The regions are listed below in core microns of the fixed
outline. The two columns are given as the floorplan places them, and the other regions were scaled from the first outline to
fit between them.

=================  ===================================  ==============================================================
Region             Place (core um)                      Contents
=================  ===================================  ==============================================================
Buffer column      x 0 to 596, y 818 to 1578            4 x 256x48 at y 888, 1077, 1266 and 1455, each over its channel
Input              x 0 to 470, y 0 to 818               port registers within 100 um of the west pins, framing, NCO
Trellis            x 470 to 1329, centre                state file, ACS units, rotators, scheduler near T_TRL
Registers          north edge, x 596 to 1329            bdm_regs beside the AXI4-Lite pins
History column     x 1329 to 2114, y 440 to 1578        6 x 256x64 at y 510 to 1455, 189 um apart, each over its channel
History logic      x 1205 to 1329, y 440 to 1578        history writer and backward pass beside the channel mouths
Output             x 1329 to 2114, y 0 to 440           forward pass, output rotation, FIFO, decoder pins on the east edge
=================  ===================================  ==============================================================

The regions are not fenced. In the placement of the N = 2 netlist the trellis logic spreads along the south of the core from
the input region to below the history column, and the trunk plan of section 7.3 allows for that. The west edge carries 43
pins, the east 30, the north 99 and the south 22, each group beside its region.

8.3 Power grid
--------------

The grid has Metal1 rails, horizontal Metal5 stripes that also cross the macros' Metal4 supply pins, and vertical TopMetal1
straps that are the block's supply pins. TopMetal2 is left to the chip. Signals use Metal2 to Metal5, and TopMetal1 between
the straps. Static IR drop must stay within 2% per rail with the chip grid feeding the TopMetal1 straps, and DC electromigration
limits must hold.

The straps are 2.2 um wide, VDD and VSS alternating every 38.4 um (76.8 um per net). Each strap drops a stack of vias to every
Metal1 rail it crosses, which blocks the tracks of every lower layer, so the pitch is chosen to put one strap in the halo gap
beside each macro column, and none across a channel mouth. The first strap inside each channel drops no stack onto the
channel's rails, because every net of the channel still runs past it there. Those rails take their supply from the stacks of
the same net 76.8 um to either side.

9. Timing budgets
=================

The budgets at the slow corner (1.08 V, 125 C) with 5% OCV are listed below.

=========================  ==============================================================================================
Path                       Budget
=========================  ==============================================================================================
Loop stage                 7.5 ns less 0.2 uncertainty, 0.3 derate, 0.15 local skew, 0.18 scan mux and 0.77 clock-to-Q
                           and setup leaves about 5.9 ns of logic
SRAM read                  7.5 ns less 5.6 ns access with derate, with the macro clocked 0.3 ns early, leaves about
                           1.6 ns to the output register in the channel
SRAM hold                  0.84 to 0.96 ns less the 0.3 ns early clock and the flop's clock-to-Q leaves about 0.3 ns
                           of hold buffering a pin
Channelizer input          2.6 ns after the mean arrival for the input buffer, wire and setup at a port register
Channelizer output         s_axis_tready straight from a register beside its pin, 2.6 ns
Gate enable                scheduler register to enable register, one cycle over up to 1.5 mm
clk_cfg to clk_core        one clk_core period, with the trees within 0.3 ns
Decoder and AXI4-Lite      6.0 ns and 8.25 ns of the period left
=========================  ==============================================================================================

Standard-cell power with no burst pending must stay within 15% of the sustained workload's.

10. Verification
================

A bit-exact Python model (the reference model) gives the testbench its expected outputs. The self-checking testbench is written
from this specification by a different author than the RTL. Its runs are listed in the interface description and cover the
sustained workload (which prints the throughput figure and gives the activity for power), mixed lengths, an idle stretch, the
burst edge cases, residual frequency and the quadrant wrap, burst order, and each reset alone and together at its minimum length.
The project's own scripts cover the scan shift through every chain, a four-state simulation with no unknown control output after
reset, trunk latency and skew per region against section 7.3, the idle ratio, utilization, IR drop and electromigration, the
absence of TopMetal2, and the floorplan and scan targets in CI. Also in CI, ``make check-reset-domains`` reads the RTL as one
flat netlist in functional mode and fails where a net that a reset changes at an arbitrary point of a cycle (a reset pin,
or a register that an asynchronously asserting reset net clears) reaches a register or macro input that samples it, other
than a synchronizer's first stage, without that register being cleared by the same net. It must refuse a synchronizer
whose two stages clear asynchronously on the pin. It does not judge paths through a clear arc from a reset net that asserts
in step with its clock (section 7.2 keeps those inside one reset domain), nor scan mode.

The bench runs that cover each reset case of the requirements are listed below.

=====================================  ===================================  ===================================  ==========================
Case                                   rst_core_n                           rst_fec_n                            rst_cfg_n
=====================================  ===================================  ===================================  ==========================
Alone in mid-traffic                   reset_core (inside a burst and       reset_fec (16 points across beats    reset_cfg (while a burst
                                       between bursts), reset_all           and gaps), counters, reset_all       streams in), reset_all
Access in the first cycle after        reset_core (held beat taken when     reset_fec (decoder ready in every    reset_cfg (read and write
release                                s_axis_tready rises), reset_all      cycle)                               in the first cycle)
Minimum length, alone                  reset_core, reset_all (80 ns)        reset_fec (80 ns), counters          reset_cfg (120 ns)
Minimum length, together               reset_all (first reset and two at    reset_all                            reset_all
                                       random points)
From a random start state              reset_all from random initial        reset_all, gate-level runs           reset_all, gate-level
                                       values; gate-level runs from three                                        runs
                                       random starts and all ones
Each cycle of a transfer between       reset_core sweep, 54 points, 3 per   reset_fec sweep, 114 points, from    reaches neither side of
clocks (output FIFO)                   clk_core cycle, 4 cycles before the  24 cycles before to 14 after         the FIFO
                                       first write to 14 after
=====================================  ===================================  ===================================  ==========================

Each sweep fails if any clk_fec edge from 0 to 5 after the first FIFO write gets no reset, or if one of its outcome classes
(lost, cut with a closing beat, whole) never occurs. The transfers between clk_cfg and clk_core (a write of LOOP_GAIN or
STEP_COST, the frequency beat that latches it, a counter read) are swept by the crossing rounds of reset_core and reset_cfg,
in which the pin falls in each clk_core cycle from four before a round's first edge to seven after, at a fraction of the
cycle that moves from round to round, and the bus master keeps its requests up through the reset.

Every counter check of the bench also reads STALLS and compares it with a count that the bench keeps from
the port at the lag of interface section 4.2, so every run checks it through each of its resets. The counters run adds stall
rounds. In the first nine, a short burst is followed by a second one whose frequency beat is offered 0 to 8 cycles after the
tlast, and the scheduler model gives the cycles that the port holds it back (8 down to 0). STALLS is read back to back through
these short stalls. In the other seven, five bursts take the four buffers so that the last frequency beat waits for hundreds
of cycles, and a reset at its minimum length comes in the middle of that stall: rst_core_n alone in three rounds, rst_cfg_n
alone in two and both together in two. In the first round STALLS is read back to back through the reset. Of the two other
rounds of each reset, one reads STALLS and then ID from the first clk_cfg cycle after the reset ends, and the other reads ID
first.

The order run has a third round, in which the decoder is held so that two 40-symbol bursts keep buffers 0
and 1 while 512-symbol bursts arrive. The older of the two bursts that then wait for a slot lies in buffer 3 and the younger in
buffer 1. The older must take the first slot to finish, so its first beat must follow that of the burst before it in that slot
by the scheduler model's interval, within two clk_fec periods.

The wrap of STALLS takes 2^32 stall cycles, and the sign-off bench may not reach inside the design, so a second bench
(``make check-stalls-wrap``, in CI) deposits counts just below 2^31 and 2^32 in the counter, lets the port stall past them and
reads the result through AXI4-Lite under Icarus. It must refuse a counter that stops at all ones.
