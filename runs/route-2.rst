=====================================================
Runs place-8, cts-4 and route-2: First Routed Block
=====================================================

1. Runs
=======

The run starts from a fresh synthesis with vector ports (commit cca534a) and takes the full-size block through placement
(place-8), the planned trunk and scan-shift hold repair (cts-4), global route with repairs, antenna diodes and fill, detailed
route, the final views and GDS. The stages ran from commits cca534a (synthesis to clock tree), a3d6dda (global route) and
96b3636 (detailed route), with 14 threads for the routing. The final views were written with the buffers of the trunk renamed
apart from their nets, the step that the ECO stage now holds (commit 372b85a). Sign-off was run whole on that database.

2. Flow results
===============

The stages gave the figures below, at the slow corner for setup and the fast corner for hold, on the flow's own estimates.

====================  ==========  ==========  ==========  ======================================
Stage                 WNS (ns)    TNS (ns)    Hold (ns)   Other
====================  ==========  ==========  ==========  ======================================
place-8               -0.15       -0.22       -0.51       56% utilization, 2.098 mm2
cts-4                 -0.08       -0.15       +0.05       scan_shift hold -0.25 to +0.05 ns
global route          -0.83       -369.5      +0.05       no overflow (50 iterations allowed)
detailed route        n/a         n/a         n/a         0 violations, 0 antenna violations
====================  ==========  ==========  ==========  ======================================

The global route met its capacity with TopMetal1 open to signals, which took 13 mm of the 5.38 m of wire. The detailed route
converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 5377636 um.
    Total number of vias = 682318.

The global-route stage first ran setup repair inside the incremental router, which had not finished one pass after 20 minutes,
and was stopped; the stage now repairs design rules and hold only.

3. Sign-off
===========

The whole configuration was run in both modes at the slow, typical and fast corners, three times on this layout. The first
run stopped in every check that reads the final netlist, because the trunk's buffers carried their nets' names, and timed 85
clock nets without parasitics; the views were written again with those buffers renamed. The second run found the unused
register-bus and stream ports, the constant response bits and the clock-domain crossings unlisted, and 12 merged offset
registers in the RTL comparison; the configuration now lists them with their reasons. The third run (with --record, which
wrote runs/signoff.csv) gave the results below.

============  ========================================================================================
Check         Result
============  ========================================================================================
slack         setup -0.64 ns in func at the slow corner, 179 of 11,683 endpoints, TNS -21.4 ns; hold +0.05 ns
electrical    335 pins over the 2.5 ns slew limit (slow), 14 SRAM outputs over 64 fF
26 others     passed, among them drc (main rules), lvs, antenna, routing, ir, power, equiv, rtl, gatesim,
              structure, crossings, clocks, corners, parasitics and the constraint checks
============  ========================================================================================

The main figures of the run were::

    bench_symbol_rate_msps=33.27 synth_cells=83542 die_area_um2=3.7896e+06 cell_area_um2=1.3066e+06
    wire_length_um=5.3776e+06 power_mw=92.115 setup_slack_ns=-0.63592 hold_slack_ns=0.054463

The extra DRC rules were left out, as a release run does above 10,000 cells, and density was not checked. The RTL comparison
rests 1,399 of its 19,234 compare points on 20,000 random cycles rather than a proof. With slack and electrical in the pending
list, the verdict is SIGNOFF OPEN once the rows of the checks that now pass are gone, which this run asked for.

4. Setup misses
===============

The failing endpoints fall into four groups.

======  ==========  ===========================================================================
Count   Worst (ns)  Endpoints
======  ==========  ===========================================================================
71      -0.64       u_history.banks[*].u_sram.rdata[*]_reg
106     -0.30       u_trellis.u_state_file.banks[*].states[*].value[*]_reg
1       -0.12       u_trellis.down_bases[*]_reg
1       -0.004      u_axis_in.s_axis_tready_reg
======  ==========  ===========================================================================

The history read path starts with the SRAM's 5.5 ns clock-to-output at the slow corner. The gate that holds the read data sits at
the channel mouth, but its register was left where the global placement had put it, so the data crosses the channel and then
0.44 pF of wire::

    1.7097 ^ u_history.banks[4].u_sram.u_macro/A_CLK
    7.2114 ^ u_history.banks[4].u_sram.u_macro/A_DOUT[60]
    8.5771 v wire47064/X (sg13g2_buf_8)  fanout 2, 444 fF
    9.2566 ^ u_history.banks[4].u_sram.rdata[60]_reg/D   required 8.8533

The SRAM clock arrives only 0.09 ns ahead of the register's against the planned 0.3 ns. The state-file misses are the survivor
loop's S5 stage, which had -0.06 ns at placement.

5. Own checks
=============

=================  =======  ================================================================================
Check              Result   Figure
=================  =======  ================================================================================
scan shift         pass     8 of 8 chains shift at their length on the final database
x_reset            pass     400 clk_core cycles, no unknown control output, synthesized and final netlists
topmetal2          pass     no TopMetal2 shape in the GDS
trunk, func        fail     clk_core skew 1.01 ns with the SRAM pins at the slow corner (limit 0.6 ns)
trunk, scan_shift  fail     scan_clk skew 1.01 ns at the slow corner
ir_em              fail     drops 0.115% (VDD) and 0.174% (VSS), currents at most 30% of their limits, but
                            10 VSS resistors match no shape of the database
idle ratio         pass     3.93% (7.99 of 203.2 mW), with 78,898 of 327,897 pins annotated, an estimate
=================  =======  ================================================================================

The trunk report at the slow corner with extracted parasitics is shortened below.

::

    Tap    Latency   Flops min mean max n            Ungated flops min mean max n    SRAM pins min mean max n
    T_IN     0.688     2.188   2.275   2.295   336     2.188   2.254   2.274    69         -       -       -     0
    T_BUF    0.688     1.813   2.184   2.308   893     2.033   2.137   2.243   297     1.612   1.613   1.613     4
    T_TRL    0.589     2.081   2.352   2.616  2739     2.614   2.614   2.616     5         -       -       -     0
    T_OUT    0.688     1.860   2.092   2.362  1401     2.226   2.253   2.362    38     1.607   1.716   1.740     6

Every clk_core sink is within the 3.0 ns insertion budget, but the leaves of each region spread by about 0.5 ns, against 0.46 ns
over all regions on the placement estimate of the same tree.

6. Not checked
==============

The kit's extra DRC rules and density were not run. make signoff was not run from a clean checkout: the stages ran one by one
as listed above, partly from a copy of the flow in the build folder, with the same committed scripts. The idle ratio traces
only named nets (Verilator stops with an internal error when it traces Yosys's underscore nets on this netlist), so three
quarters of the pins take propagated activity.
