=====================================
Natoma-BDM Integration Notes
=====================================

1. Block
========

``natoma_bdm`` is a hard block with ACS_UNITS = 2, built flat in IHP SG13G2 on a fixed outline of 2,123.52 x 1,592.64 um
(3.382 mm\ :sup:`2`, 4:3). The hub chip carries four instances. Coordinates in this document are in die microns from the
lower-left corner of the block in its R0 orientation.

The block routes signals on Metal2 to Metal5 and TopMetal1, and its supply straps are on TopMetal1. It holds no shape on
TopMetal2, which is left to the chip grid and to chip routing over the block. The hand-off views (GDS, LEF abstract, Liberty
at the slow, typical and fast corners, netlists, SPEF and one SDC for each mode) are built by ``make views`` from the final
database. The LEF abstract is the reference for exact pin and obstruction geometry.

The block described is release 1.5 (ID 0x4E420101). Its measured figures come from run route-17, which is signed off
(SIGNOFF PASS; see the README), except where a section names an earlier run: route-10 (commit d12e5a3, release 1.3) or
route-8 (commit 68aae6b, release 1.2). The pins, straps and outline are made by the same scripts as in those runs.

2. Pins
=======

Every signal pin sits on one edge, beside the region that uses it. Pins on the south and north edges are on Metal2, pins on the
west and east edges on Metal3. The pin groups are listed below by edge, with the span that each group takes along its edge.

=====  ======  =======  ============================================================  =====================
Edge   Pins    Layer    Group                                                         Span (um)
=====  ======  =======  ============================================================  =====================
West   43      Metal3   s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid,      y 770.28 to 805.56
                        s_axis_tready
East   30      Metal3   clk_fec, rst_fec_n, m_axis_tdata, m_axis_tuser,               y 403.20 to 427.56
                        m_axis_tlast, m_axis_tvalid, m_axis_tready
North  99      Metal2   rst_cfg_n and every s_axil port                               x 1,028.16 to 1,323.84
South  22      Metal2   clocks, core reset and scan ports                             x 960.96 to 1,162.56
=====  ======  =======  ============================================================  =====================

The south pins are placed by name at a 9.60 um pitch around the middle of the edge (x 1,061.76), as listed below.

====================  ====================
Pin                   x (um)
====================  ====================
scan_in[0] to [7]     960.96 to 1,028.16
scan_mode             1,037.76
rst_core_n            1,047.36
clk_cfg               1,056.96
clk_core              1,066.56
scan_clk              1,076.16
scan_en               1,085.76
scan_out[0] to [7]    1,095.36 to 1,162.56
====================  ====================

clk_fec enters on the east edge at y 403.20, at the low end of the decoder group.

3. Clocks
=========

3.1 Clocks at the pins
----------------------

The chip top delivers the clocks listed below. The constraints take every clock as ideal at its pin, with the uncertainty given.

=========  ========  ====================================================  =================  ================
Clock      Period    Source at the top                                     Setup uncertainty  Hold uncertainty
=========  ========  ====================================================  =================  ================
clk_core   7.5 ns    chip clock input, 133.3 MHz                           0.20 ns            0.05 ns
clk_cfg    15.0 ns   clk_core source divided by two, edge-aligned          0.45 ns            0.05 ns
clk_fec    10.0 ns   decoder clock, 100 MHz, asynchronous to clk_core      0.30 ns            0.05 ns
scan_clk   40.0 ns   tester clock, 25 MHz, scan shift only                 1.20 ns            0.05 ns
=========  ========  ====================================================  =================  ================

clk_cfg must be divided from the same source as clk_core, so that every rising edge of clk_cfg coincides with a rising edge
of clk_core at the pins. Paths between the two clocks are timed as synchronous inside the block. The constraints leave only the
0.05 ns hold uncertainty for any skew between the two pins, so the top must deliver them within that, or time those paths again
with the block's netlist and parasitics. The register interface is timed on clk_cfg itself, so its master must run on the
divided clock and not on clk_core.

clk_fec crosses to clk_core only in the output FIFO and in the reset synchronizers, and needs no phase relation. scan_clk
replaces every functional clock when scan_mode is high (section 7).

3.2 Balancing budget
--------------------

The top balances its clock trees on the assumption that the insertion delay of clk_core from its pin to every flop and SRAM
clock pin of the block is at most 3.0 ns at both corners. Inside the block every clk_core sink is held within 0.6 ns of skew,
and clk_cfg's leaves are held within 0.3 ns of the clk_core leaves. The SRAM clock pins are planned about 0.3 ns ahead of the
flops.

The measured latency from each clock pin to its sinks is listed below, with extracted parasitics and 5% derate. The insertion
in each row is the latency that the top counts at the block's clock pin when it balances its own tree.

=========  ==========  ======  ===================  ===================  ==========
Clock      Mode        Corner  Earliest sink (ns)   Insertion (ns)       Skew (ns)
=========  ==========  ======  ===================  ===================  ==========
clk_core   func        slow    2.04                 2.50                 0.46
clk_core   func        fast    0.84                 1.14                 0.30
clk_cfg    func        slow    2.42                 2.43                 0.01
clk_cfg    func        fast    1.04                 1.04                 0.01
clk_fec    func        slow    1.65                 1.67                 0.02
clk_fec    func        fast    0.68                 0.70                 0.02
scan_clk   scan_shift  slow    2.35                 2.81                 0.46
scan_clk   scan_shift  fast    0.95                 1.25                 0.30
=========  ==========  ======  ===================  ===================  ==========

Every clock meets the 3.0 ns insertion and 0.6 ns skew targets at both corners, and every flop and SRAM clock pin lies in
its band of specification section 7.3 (trunk report of run route-17). scan_clk has the largest insertion, 2.81 ns in
scan_shift at the slow corner, because it reaches the trees through the scan clock mux.

4. Resets
=========

Each reset is active low and may be asserted and released asynchronously. Inside the block it is sampled by a two-stage
synchronizer in every domain that it reaches, so that both its assertion and its release take effect two edges of each clock
after the pin changes. The clocks must run while a reset is held, because the reset takes effect only at clock edges and the
minimum length counts them. The minimum lengths are listed below.

==========  =======  ======================  ========================================================================
Reset       Edge     Minimum                 Clears
==========  =======  ======================  ========================================================================
rst_core_n  south    80 ns (8 clk_fec)       clk_core logic, both FIFO pointers, counters
rst_fec_n   east     80 ns (8 clk_fec)       clk_fec logic, both FIFO pointers, the burst in its forward pass
rst_cfg_n   north    120 ns (8 clk_cfg)      register file, back to its reset values
==========  =======  ======================  ========================================================================

Each minimum is eight cycles of the slowest clock that the reset reaches. All three held low together for 120 ns is a full
reset. Each reset may also be used alone, and its effect at the ports is given in the Natoma-BDM Interface, section 6. The
release reaches each domain two edges after the pin rises, and a transfer can be offered in the next cycle. A transfer that
a port completes in the two cycles after the pin falls is taken by logic that then resets (Natoma-BDM Interface, section 6).

The change between func and scan_shift is static. Every reset is asserted for its minimum length after it, because the flops
hold shifted data. When scan_mode falls, the reset nets leave the pins and follow the synchronizers, so each reset takes effect
at the second edge of each clock after the change, as after a fall of its pin, and no port may be used before the release.
A reset pulse shorter than its minimum can reach one domain and not the other, so the pins must be free of glitches.

5. Port budgets
===============

5.1 Functional mode
-------------------

Every budget counts from the mean clock arrival at the port registers, at both corners. An input delay is the time after the
clock edge at which the top's data reaches the pin, and an output delay is the time that the top needs after the pin before its
own capture edge. Each is given as its minimum and maximum. The budgets in func are listed below.

====================  ============================================  ==========  ===========  ===========  ===============
Interface             Ports                                         Clock       Input (ns)   Output (ns)  Left in block
====================  ============================================  ==========  ===========  ===========  ===============
Channelizer (west)    s_axis_tdata, tuser, tlast, tvalid in,        clk_core    0.0 to 4.9   0.0 to 4.9   2.6 ns
                      s_axis_tready out
Decoder (east)        m_axis_tready in, m_axis_tdata, tuser,        clk_fec     0.0 to 4.0   0.0 to 4.0   6.0 ns
                      tlast, tvalid out
Registers (north)     every s_axil port                             clk_cfg     0.0 to 6.75  0.0 to 6.75  8.25 ns
Scan ports            scan_in, scan_out[0] to [6]                   clk_core    0.0 to 3.75  0.0 to 3.75  3.75 ns
Scan port             scan_out[7]                                   clk_fec     n/a          0.0 to 3.75  6.25 ns
====================  ============================================  ==========  ===========  ===========  ===============

The channelizer registers only at its far end, so its 4.9 ns holds the wire across the die. Every output of the block is
driven from a register. scan_mode and scan_en are held low in func and are not timed. Each reset pin is bounded to 3.0 ns
from the pin to the first stages of its synchronizers, which it reaches only at their data inputs, and has no hold check.

The budgets assume that every input is driven as by an sg13g2_buf_4 and every output is loaded with 10 fF. A weaker driver
or a heavier load must be timed again at the top.

5.2 Scan shift
--------------

In scan_shift the tester drives and strobes every port on scan_clk. The budgets are listed below.

====================  ============================================  ==========  ===========  ===========
Ports                 Use                                           Clock       Input (ns)   Output (ns)
====================  ============================================  ==========  ===========  ===========
scan_in, scan_out     chain data                                    scan_clk    0.0 to 10.0  0.0 to 10.0
Every other port      resets, stream and register ports             scan_clk    0.0 to 10.0  0.0 to 10.0
scan_mode, scan_en    held high                                     static      n/a          n/a
====================  ============================================  ==========  ===========  ===========

clk_core, clk_cfg and clk_fec are not used in scan_shift, since the clock muxes pass scan_clk to every tree.

6. Power
========

6.1 Straps
----------

The block's supply pins are its vertical TopMetal1 straps, 2.20 um wide, which run over the full core height (y 6.9 to
1,584.0). The straps have a pitch of 76.80 um for each net, and the two nets alternate every 38.40 um, so that one strap lies
in the halo gap beside each macro column (x 601.04 and 1,330.64). The strap positions are listed below.

=====  ======  ================================  ===========
Net    Straps  Centre x (um)                     Width (um)
=====  ======  ================================  ===========
VSS    28      25.04 + 76.80 k, k = 0 to 27      2.20
VDD    27      63.44 + 76.80 k, k = 0 to 26      2.20
=====  ======  ================================  ===========

Below the straps the block has horizontal Metal5 stripes and Metal1 rails. The SRAM supply pins (VDD!, VDDARRAY! and VSS!)
are joined to the Metal5 stripes inside the block.

6.2 Chip grid
-------------

The chip grid on TopMetal2 must connect to every strap of its own net through TopVia2, with crossings along the whole height
of the block. The block holds no TopMetal2, so every TopMetal2 shape over the block is the chip's, and the chip must keep the
kit's TM2.bR rule among them. Where a TopMetal2 line is wider than 5 um and runs beside another for more than 50 um, the two
must be at least 5 um apart. This holds for power lines and rings as well as for signals.

6.3 IR drop and current
-----------------------

Static IR drop must stay within 2% of the supply on each rail, from the chip's supply to every cell. The drops of the chip grid
and of the block add, so the 2% is shared. The block's share is measured at the typical corner in func with the power of the
sustained workload, with each strap held at the supply along its full length. Sparse TopVia2 crossings add a drop along the
straps that belongs to the chip's share. The shares are listed below.

======  ============  ====================  =====================================
Rail    Total limit   Block share           Left for the chip grid to the straps
======  ============  ====================  =====================================
VDD     2.0%          0.13%                 1.87%
VSS     2.0%          0.18%                 1.82%
======  ============  ====================  =====================================

The sustained workload draws 74.6 mW at the typical corner, or 62.2 mA at 1.20 V. DC electromigration is checked inside the
block, and the worst segment carries 27% of its limit.

7. Test
=======

7.1 Scan modes
--------------

The block has mux-D scan in eight chains and two constrained modes. The settings of the test pins in each mode are listed
below.

===========  =========  =======  ==========================  =========================  ======================
Mode         scan_mode  scan_en  Clock on every tree         Reset pins                 Regional gates
===========  =========  =======  ==========================  =========================  ======================
func         0          0        clk_core, clk_cfg, clk_fec  through the synchronizers  follow their enables
scan_shift   1          1        scan_clk                    drive the flops directly   open
===========  =========  =======  ==========================  =========================  ======================

In scan_mode the reset pins bypass the synchronizers, so they must be held high during a shift. Capture (scan_mode high with
scan_en low) is not a constrained mode of the block and has not been timed. The SRAMs are clocked during a shift while their
enables follow the shifted flops, so their contents are not kept.

7.2 Chains
----------

Chain k runs from scan_in[k] to scan_out[k]. The flops are stitched tree by tree in the order of placement, with a lockup
latch wherever a chain passes from one clock tree to the next, and chain 7 ends in the clk_fec tree. The chain lengths are
listed below.

=====  ========  ==============
Chain  Flops     Lockup latches
=====  ========  ==============
0      740       1
1      740       1
2      740       0
3      740       1
4      740       0
5      740       0
6      740       0
7      734       3
=====  ========  ==============

A full load takes as many scan_clk cycles as the longest chain, 740 cycles or 29.6 us at 25 MHz.

7.3 Memory test pins
--------------------

Each SRAM macro has a second port for built-in self-test, selected by A_BIST_EN. The wrappers bdm_sram_256x48 and
bdm_sram_256x64 tie every pin of it inside the block, as listed below, so no block port reaches it.

=======================  ========  ========================================================
Macro pin                Tied to   Effect
=======================  ========  ========================================================
A_BIST_EN                0         the functional port is selected
Other A_BIST pins        0         test port idle
A_BM                     all ones  every bit of a word is written
A_DLY                    1         the kit's delay setting for the read timing
=======================  ========  ========================================================

The other test pins are A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM.

The chip therefore cannot run a memory test through the BIST port, and the ten macros are not in any scan chain. They are
exercised only by functional traffic.

8. Idle power
=============

Standard-cell power with no burst pending must stay within 15% of that under the sustained workload. Macro power is not
counted in either figure. The measured powers are listed below.

==========================  ===============
Figure                      Value
==========================  ===============
Sustained workload          75.26 mW
No burst pending            5.94 mW
Idle ratio                  7.89%
Pins annotated              100%
==========================  ===============

Both powers were computed at the typical corner (1.20 V, 25 C) in func, on the final database with its extracted parasitics.
The activity comes from gate-level simulation of the final netlist under the testbench. The workload figure covers the whole
``workload`` run, with back-to-back 512-symbol bursts at the sustained rate. The idle figure covers a 40 us window of the
``idle`` run, which opens once the resets are released and the registers have been read, and closes before the first burst
is offered. In that window every clock runs (clk_core at 7.5 ns, clk_cfg at 15 ns, clk_fec at 10.01 ns), the register
interface is quiet and no burst is pending, so the scheduler keeps every regional gate closed.
