=============================================================
Runs place-9 and place-10: First Placements at ACS_UNITS = 2
=============================================================

1. Runs
=======

Both runs take the flow from synthesis to placement at full size with two ACS units, on the outline fixed at 632 die steps.
place-9 placed the first N = 2 loop (commit 5b47bef), in which the three added loop cycles split the add-compare-select, the
rotation and the step. place-10 placed the RTL frozen at commit d9c6472, in which the first half of the rotation reduces its
thirteen rows to a carry-save pair and the step cost is selected a cycle ahead of the charge stage. place-9 placed with eight
threads and place-10 with six.

2. Cause
========

In place-9 the first rotation half ended at +0.03 ns after repair. Its worst path ran from a symbol digit register through
1.2 ns of buffer tree to the four rotators, then through a ripple of exclusive-OR gates and a carry-propagate add:

.. code-block:: text

   u_trellis.symbol_q[3]_reg/Q        0.671    0.671 ^   fanout 3, 0.086 pF
   place16254/X (sg13g2_buf_1)         0.352    1.852 ^
   _083187_/Y (sg13g2_xnor2_1)         0.443    3.490 ^
   ...
   rotate_split.part_sine_i[22]_reg/D           6.925     slack 0.026

Each half summed seven rows and then resolved them, so the split saved little more than one compressor level. The charge
stage (+0.16 ns) took the frame phase register, which fans out across the loop, through the slot select of the step cost.

3. Fix and results
==================

The first half now reduces all thirteen rows in five levels of 3:2 compressors and registers the carry-save pair. The second
half is the carry-propagate add. The charge stage reads a cost register loaded a cycle earlier, since a slot's cost holds for
its whole burst. Slack per loop stage at the slow corner, ideal clocks and placement estimates, is listed below.

=========================  =================  =========  ==========
Stage                      Endpoints          place-9    place-10
=========================  =================  =========  ==========
S3 rotation, first half    pair registers     +0.03      +1.27
S4 rotation, second half   u_i, u_q           +1.51      +2.52
S5 step resolved           r_i, r_q           +1.23      +1.75
S6 charge                  bases              +0.16      +2.34
S7 add                     ACS registers      +1.31      +1.23
S8 select and write        state file         +0.97      +1.30
Symbol load                symbol, offset     +0.58      +0.53
=========================  =================  =========  ==========

Both runs end at +0.03 and +0.04 ns worst slack, on the history read registers behind the SRAM's clock-to-output, and hold
at -0.51 ns before the clock tree. place-10 synthesized 66,615 cells and 0.817 mm2 (trellis 41,063 cells), 53.0% of the core
with scan. The bench passes bit-exact on both netlists' RTL. Parasitics at this stage are the flow's typical estimates, not
sign-off's maximum RC.
