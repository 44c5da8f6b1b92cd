=====================================
Natoma-BDM Interface
=====================================

1. Ports
========

All ports are listed below by edge. Resets are active low. Every output of an interface is driven from a register.

=====================  ======  ======  ==========  ===============================================================
Port                   Width   Dir     Clock       Function
=====================  ======  ======  ==========  ===============================================================
clk_core               1       in      (clock)     core clock, 7.5 ns, south edge middle
clk_cfg                1       in      (clock)     register clock, 15.0 ns, edge-aligned to clk_core, south
scan_clk               1       in      (clock)     scan shift clock, 40 ns, south
rst_core_n             1       in      async       core reset, south
scan_mode              1       in      static      selects scan_clk on every tree and bypasses reset synchronizers
scan_en                1       in      scan_clk    scan shift enable, opens every clock gate
scan_in                8       in      scan_clk    chain inputs
scan_out               8       out     scan_clk    chain outputs
s_axis_tdata           32      in      clk_core    channelizer data, west edge
s_axis_tuser           8       in      clk_core    carrier tag
s_axis_tlast           1       in      clk_core    last symbol of a burst
s_axis_tvalid          1       in      clk_core
s_axis_tready          1       out     clk_core
clk_fec                1       in      (clock)     decoder clock, 10 ns, east edge
rst_fec_n              1       in      async       decoder-side reset, east
m_axis_tdata           16      out     clk_fec     {hard[1:0], soft_q[6:0], soft_i[6:0]}
m_axis_tuser           9       out     clk_fec     {closing, tag[7:0]}
m_axis_tlast           1       out     clk_fec     last symbol of a burst, or a closing beat
m_axis_tvalid          1       out     clk_fec
m_axis_tready          1       in      clk_fec
rst_cfg_n              1       in      async       register reset, north
s_axil_aw*             8+2     in/out  clk_cfg     write address (awaddr, awvalid, awready)
s_axil_w*              32+4+2  in/out  clk_cfg     write data (wdata, wstrb, wvalid, wready)
s_axil_b*              2+2     in/out  clk_cfg     write response (bresp, bvalid, bready)
s_axil_ar*             8+2     in/out  clk_cfg     read address (araddr, arvalid, arready)
s_axil_r*              32+2+2  in/out  clk_cfg     read data (rdata, rresp, rvalid, rready)
=====================  ======  ======  ==========  ===============================================================

2. Channelizer stream
=====================

2.1 Beats
---------

An input burst is one frequency beat followed by 1 to 512 symbol beats, with tlast on the last symbol. The two beat formats are
listed below.

==============  ==================  =============================================================
Beat            Field               Meaning
==============  ==================  =============================================================
Frequency       tdata[31] = 1       marker of a frequency beat
Frequency       tdata[23:0]         signed coarse frequency, turns per symbol times 2^24
Frequency       tuser[7:0]          carrier tag of the burst
Symbol          tdata[11:0]         I, signed 12 bits
Symbol          tdata[27:16]        Q, signed 12 bits
Symbol          tdata[31]           ignored inside a burst (0 from the channelizer)
==============  ==================  =============================================================

Bits not listed are ignored.

2.2 Framing
-----------

After reset the input waits for a frequency beat. Each case of framing is listed below with its outcome.

==============================================  ====================================================================
Input                                           Outcome
==============================================  ====================================================================
Beat with tdata[31] = 0 while waiting           discarded, STRAYS counts it
Frequency beat with tlast = 1                   empty burst, dropped, DROPS counts it, no buffer is used
Frequency beat with tlast = 0, a buffer free    the burst opens, BURSTS counts it, the tag, frequency, loop gain
                                                and step cost are latched
Frequency beat with tlast = 0, no buffer free   tready stays low until a buffer is free
Symbol beat                                     derotated and stored, SYMBOLS counts it
512th symbol without tlast                      the burst closes at 512 symbols, CUTS counts it, later beats are
                                                discarded up to and including the next tlast
==============================================  ====================================================================

The port accepts one beat per cycle within a burst. s_axis_tready is registered and falls only between bursts. The hold counts
from the beat that closes a stored burst, which is its tlast or, for a cut burst, its 512th symbol. The port then stays low
until the burst has been written to its buffer and a buffer is free, so the next frequency beat waits at the port. With a
buffer free, a frequency beat offered in the cycle after the closing beat is held back for eight cycles, and one offered g
cycles later (g from 0 to 8) for 8 - g cycles. The beats discarded after a cut are taken at one per cycle, and a tlast that
closes no stored burst (an empty burst or a stray beat) holds nothing back. Because the frequency beat is marked, the rest of a burst that a core reset has cut is
discarded as stray beats instead of being taken for a new burst, and a reset between bursts loses nothing.

3. Decoder stream
=================

Each output beat carries one symbol: soft_i and soft_q are 7-bit signed, and hard is the QPSK quadrant (0 for (+, +), 1 for
(-, +), 2 for (-, -), 3 for (+, -)). tuser[7:0] is the burst's tag and tlast marks its last symbol. Bursts leave in the order of
their frequency beats. A presented beat is held until it is accepted.

After rst_core_n, a burst of n symbols that finds the block empty writes its first beat to the output FIFO 18n + 37 clk_core
cycles after the clk_core edge that accepts its last symbol, or 18n + 38 for an odd n. m_axis_tvalid rises at the fourth
clk_fec edge after that write. Later bursts depend on the frame phase that the previous search left, and the scheduler model
gives their times.

tuser[8] marks a closing beat, which carries tlast, tdata = 0 and the tag of the burst it closes. It is sent only when a core reset
cuts a burst of which the decoder has accepted at least one beat but not the last. A beat presented on the port when the
FIFO's read side clears (section 6) counts as accepted, because it is held until the decoder takes it.

4. Registers
============

4.1 Register map
----------------

The register map is listed below. Addresses are byte offsets and every register is 32 bits. Address bits [1:0] are ignored.
Unused bits read as zero.

======  ===========  ======  ==========  ========================================================================
Offset  Name         Access  Reset       Function
======  ===========  ======  ==========  ========================================================================
0x00    ID           RO      0x4E420101  block identifier
0x04    LOOP_GAIN    RW      4           [2:0] right shift of the phase error (gain 2^-n)
0x08    STEP_COST    RW      0x140       [9:0] cost of a jump in total phase (section 3.4 of the specification)
0x10    BURSTS       RO      0           bursts accepted into a buffer
0x14    SYMBOLS      RO      0           symbols stored
0x18    DROPS        RO      0           empty bursts dropped
0x1C    CUTS         RO      0           overlong bursts cut at 512 symbols
0x20    STRAYS       RO      0           unmarked beats discarded while waiting for a frequency beat
0x24    STALLS       RO      0           clk_core cycles in which s_axis_tvalid is high and s_axis_tready low
======  ===========  ======  ==========  ========================================================================

A write honours wstrb. A write to a
read-only or unmapped address, and a read of an unmapped address, answers SLVERR with read data 0 and changes nothing. The
counters, STALLS included, are 32 bits wide, wrap, count in clk_core and clear only with rst_core_n. A write is performed at
the clk_cfg edge after both its address and its data have been accepted, and its response is offered from that edge. A burst
takes the loop gain and step cost that the registers hold just before the second clk_core edge after the edge that accepts its
frequency beat, so a write performed at that edge is not seen.

4.2 Stall counter
-----------------

STALLS counts the clk_core cycles that end with s_axis_tvalid high and s_axis_tready low at the rising clk_core
edge. Each such cycle is registered at that edge and added to the count at the next, so a stall cycle that ends at clk_core edge
k is in STALLS from edge k + 2 on. A read whose address is accepted at a clk_cfg edge, which is also clk_core edge n, returns
every stall cycle up to the one that ends at edge n - 2. The stall cycles that end at edges n - 1 and n are counted but not yet
seen, and a later read returns them.

Cycles in which the core logic is in reset are not counted. With the clk_core edges after the rise of rst_core_n numbered
r + 1, r + 2 and so on, the core logic is in reset from just after edge a2 of the fall (section 6) to edge r + 2, and the
first cycle that can count ends at edge r + 3. s_axis_tready rises at edge r + 4, so a beat held on the port through a core reset adds the two stall
cycles that end at edges r + 3 and r + 4, and is taken at edge r + 5. A read of STALLS during each reset, and in the first
clk_cfg cycle after the reset ends, returns the values listed below. In the last row both resets fall together and last their
minimum lengths, so rst_cfg_n rises last.

==================  ==================================================  ================================================================
Reset               Read of STALLS during the reset                     Read offered in the first clk_cfg cycle after the reset ends
==================  ==================================================  ================================================================
rst_core_n alone    answered with OKAY. It returns the count before     accepted at the next clk_cfg edge, r + 1 or r + 2. STALLS returns
                    the reset if its address is accepted at or before   0, as it does to every read accepted up to edge r + 4. ID returns
                    clk_core edge a3, and 0 after that.                 0x4E420101.
rst_cfg_n alone     not accepted after clk_cfg edge a2. A read not      accepted at the fourth clk_cfg edge after the pin rises. STALLS
                    answered by a2 is lost. STALLS keeps counting.      returns the count by the rule above, with every stall cycle of the
                                                                        reset in it. ID returns 0x4E420101.
Both together       not accepted after clk_cfg edge a2, and STALLS      accepted at the fourth clk_cfg edge after rst_cfg_n rises. STALLS
                    clears at clk_core edge a3.                         returns the stall cycles from edge r + 3 of rst_core_n on, by the
                                                                        rule above. ID returns 0x4E420101.
==================  ==================================================  ================================================================

5. Shared resources and ordering
================================

Where two requests meet on one address or resource, the outcome is listed below.

==============================================  ====================================================================
Case                                            Outcome
==============================================  ====================================================================
A write and a read of one register accepted     the read returns the value before the write
in the same clk_cfg cycle
A counter read while it counts                  the value at the clk_cfg edge that accepts the read address,
                                                clk_core edge n. BURSTS, SYMBOLS, DROPS, CUTS and STRAYS hold
                                                every beat accepted at s_axis up to edge n - 3
STALLS read while the channelizer waits         every stall cycle up to the one that ends two clk_core edges before
                                                the edge that accepts the read address (section 4.2)
Two bursts whose searches end close together    traced and sent in arrival order
A long burst followed by a short one            the short one waits, and both leave in arrival order
Several free buffers                            the lowest-numbered buffer is taken
Several free history macros                     the lowest-numbered macro is taken
Both trellis slots ask for a macro together     slot 0 is served first, slot 1 waits for the next free macro
Several bursts ready and a trellis slot free    the oldest is searched first, whatever buffer it holds
LOOP_GAIN written while a burst is searched     the burst keeps the value latched at its frequency beat
==============================================  ====================================================================

6. Resets
=========

Each reset pin is sampled by a two-stage synchronizer in every domain that it reaches, so its reset net asserts and releases
in step with that domain's clock, and the clock must run during the reset. With a1, a2 and a3 the edges of the domain's clock
after the pin falls, a1 being the first to sample it low, the domain's logic runs normally through a2 and is in reset from just
after a2. Registers with a synchronous reset (LOOP_GAIN, STEP_COST, the counters and the FIFO's read side) take their
reset values at a3. A fall within the first stage's setup time of an edge may be sampled at the next edge instead,
which moves each of these edges by one. A transfer that a port completes at or before a2 is complete, and a port accepts
none after a2 until the release. A ready or valid output that its register took high at a2 can pulse high just after a2,
for the delay of the reset tree, before it falls. The ports are sampled only at clock edges.

The effect of each reset alone is listed below.

==========  =============  =============================================================================================
Reset       Minimum        Effect
==========  =============  =============================================================================================
rst_core_n  80 ns          From clk_core edge a2 every clk_core register is in reset and s_axis_tready is low. Bursts in
                           the block are lost, with any beat accepted at a1 or a2, and the counters clear at a3. The
                           FIFO's write side clears at clk_core edge a2, and its read side at clk_fec edge a3 of the pin
                           sampled in clk_fec. If the decoder has accepted part of a burst, the clk_fec side closes it
                           with a closing beat. After release the input waits for a marked frequency beat.
rst_fec_n   80 ns          From clk_fec edge a2 every clk_fec register is in reset and m_axis_tvalid is low. A beat that
                           the decoder accepts at a1 or a2 is an ordinary beat of its burst. Both FIFO pointers clear,
                           and bursts whose beats are still in the FIFO are lost with them. The burst in its forward
                           pass is dropped, with its buffer and macros, and the next burst starts at its first beat. A
                           burst in its backward pass goes on, and its forward pass waits for the release. The core
                           side clears its FIFO pointers at the second clk_core edge after the pin falls and steers the
                           passes from the fourth, so a burst whose forward pass (which starts seven clk_core cycles
                           before the first FIFO write) has not started by then is kept whole.
rst_cfg_n   120 ns         From clk_cfg edge a2 the AXI4-Lite ready and response outputs are low, and at a3 the
                           registers return to their reset values. Bursts already opened keep their latched loop gain
                           and step cost.
==========  =============  =============================================================================================

Each minimum is eight cycles of the slowest clock that the reset reaches, which covers the synchronizers in both FIFO domains and
the synchronous resets. A shorter pulse can reach one domain and not the other, and can then corrupt the decoder stream. Every reset is released in its own domain two edges after the pin rises. The first transfer can be
offered in the first cycle after that release, and it is accepted once the port's ready output rises. After rst_cfg_n,
awready, wready and arready rise together at the third clk_cfg edge after the pin rises, so a read or a write offered in the
first cycle after the release is accepted at the fourth.

clk_core samples LOOP_GAIN and STEP_COST, and clk_cfg samples the counters, over timed paths without a synchronizer, because the
two clocks are edge-aligned. Each reset acts only on the registers of its own clock, and each reset net changes only just
after an edge of that clock, so these paths see only timed changes. The outcome of a transfer between the two clocks that a
reset meets is listed below, with a2 and a3 counted in the clock of the reset.

==========================================  ====================================================================================
Transfer and reset                          Outcome
==========================================  ====================================================================================
Write, rst_cfg_n falls before the response  lost, with no response, unless the response is accepted at or before a2. A write
                                            performed at or before a2 holds its value until a3.
Write, rst_cfg_n falls after the response   complete. The register returns to its reset value at a3.
Write, rst_core_n                           complete, with OKAY. The first burst accepted after the release takes the written
                                            value.
Frequency beat while rst_cfg_n is asserted  accepted. The burst takes the registers as they stand at its sampling edge (section
                                            4), which is the reset value from a3 on.
Read, rst_cfg_n falls before the response   lost, with no response, unless the response is accepted at or before a2. The
                                            counter is unchanged.
Counter read, rst_core_n                    complete, with OKAY. The read returns the count before the reset if its address is
                                            accepted at or before clk_core edge a3, and the count since the reset otherwise.
rst_cfg_n and rst_core_n together           each acts as it does alone. A transfer not yet answered is lost, the registers and
                                            the counters return to their reset values, and the first burst after the release
                                            takes the reset values.
==========================================  ====================================================================================

A write or read whose response has not been accepted by clk_cfg edge a2 must be offered again after the release.
