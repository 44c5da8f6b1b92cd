==================================================
Run correlation-1: Flow Timing against Sign-off
==================================================

1. Run
======

The flow's timing was compared with sign-off's on two routed databases with four ACS units. The first is eco-1, whose whole
sign-off run gave the reference figures. The second is eco-2, the incremental ECO on route-2, on which sign-off's slack check
was run alone. For each, one flow session read the database with the functional constraints, holding scan_en at 0 as
sign-off does, extracted it with extract_corners (flow/load.tcl) and read each corner's file into its own corner. On eco-1
the same session then read the typical extraction into both corners, as the ECO stage did until now.

2. Parasitics
=============

Sign-off extracts the routed block once with the kit's rules and the technology LEF's via resistance (20 ohm a cut on Via1
to Via4), and writes that extraction once for each corner with the capacitance unit scaled. Resistance is not scaled. The
header lines of its three files are given below.

=======  ===================  ==========================
Corner   SPEF capacitance     Meaning
=======  ===================  ==========================
slow     ``*C_UNIT 1.12 PF``  maximum RC, 12% over
typ      ``*C_UNIT 1 PF``     nominal
fast     ``*C_UNIT 0.88 PF``  minimum RC, 12% under
=======  ===================  ==========================

extract_corners now does the same. On eco-1 its slow and fast files differ from sign-off's only in their date line, and both
extractions reported the same count::

    [INFO RCX-0045] Extract 109398 nets, 576442 rsegs, 576442 caps, 801272 ccs

From placement on, the estimates scale the kit's layer and wire capacitance by the same factors in each corner (set_kit_rc).
A placed net read 47.8 fF of wire at the slow corner and 37.5 fF at the fast one, the ratio of 1.12 to 0.88.

3. Results
==========

The worst slack of each corner on eco-1 is compared below, with the difference to sign-off in parentheses.

======================  ===========  ======================  =========================
Figure (ns)             Sign-off     Flow, typical RC        Flow, extract_corners
======================  ===========  ======================  =========================
setup, slow             -0.749       -0.534 (+215 ps)        -0.776 (-27 ps)
hold, slow              +0.130       +0.102 (-28 ps)         +0.111 (-19 ps)
setup, fast             +1.449       +1.462 (+13 ps)         +1.490 (+41 ps)
hold, fast              +0.058       +0.022 (-36 ps)         +0.037 (-21 ps)
setup TNS, slow         -8.4         -3.1                    -67.9
failing endpoints       116          not counted             481
======================  ===========  ======================  =========================

The history read path, which the typical extraction read 0.22 ns too well, is now within 27 ps. Sign-off's report (load in
fF) comes first, then the flow's (load in pF)::

         1   51.9679    0.1880    5.6039    8.0881 ^ u_history.banks[5].u_sram.u_macro/A_DOUT[11] (RM_IHPSG13_1P_256x64_c2_bm_bist)
         1  193.3901    1.7931    1.4732    9.8616 v _082656_/Y (sg13g2_nand2_1)
                                           -0.7491   slack (VIOLATED)

         1    0.0521    0.1884    5.6042    8.1140 ^ u_history.banks[5].u_sram.u_macro/A_DOUT[11] (RM_IHPSG13_1P_256x64_c2_bm_bist)
         1    0.1936    1.7957    1.4753    9.8902 v _082656_/Y (sg13g2_nand2_1)
                                           -0.7759   slack (VIOLATED)

The same comparison on eco-2 is given below.

======================  ===========  =========================
Figure (ns)             Sign-off     Flow, extract_corners
======================  ===========  =========================
setup, slow             -0.490       -0.520 (-30 ps)
hold, slow              +0.094       +0.056 (-38 ps)
setup, fast             +1.444       +1.473 (+29 ps)
hold, fast              +0.057       +0.036 (-21 ps)
setup TNS, slow         -4.65        -26.16
failing endpoints       41           332
======================  ===========  =========================

Every worst slack is within 50 ps of sign-off's on both databases.

4. Remaining differences
========================

Sign-off reads an earlier revision of the standard-cell Liberty views (0.1.3) than the kit's, which the flow reads (0.1.4).
Their delay tables agree to 0.1%, but the kit's revision gives each input pin a capacitance range (mux2_2 A0 rises at
2.387 to 2.825 fF) where the earlier one has a single value (2.630 fF). The timer takes the top of the range for late paths
and the bottom for early ones, so every stage of a long path is a little slower and every hold path a little faster. With
sign-off's views loaded in the same flow session for diagnosis, the slow corner and fast-corner hold of eco-1 equal
sign-off's to the picosecond (setup -0.7491 ns, TNS -8.446 ns on 116 endpoints, hold +0.1295 and +0.0580 ns).

The effect grows with logic depth. The history read path, with two cells after the macro, reads 23 to 32 ps worse in the
flow. The survivor-loop paths into the state file, with about forty cells, read 181 to 248 ps worse, which is where the 481
failing endpoints and the larger TNS come from. The flow therefore repairs the loop for about 0.25 ns more than sign-off
asks, and reads hold about 20 to 40 ps short.

Fast-corner setup differs by 81 ps even with sign-off's views. The path is the channelizer input s_axis_tlast into
s_axis_tready_reg, whose budget counts from the mean clock arrival. Sign-off finds that register for each corner in a
session of its own, while the flow's session holds both corners and its reference register arrives earlier at the fast
corner (external delay from 1.056 ns against sign-off's 1.137 ns). The path has 1.45 ns of slack.

5. Not checked
==============

Both databases have four ACS units. The correlation was not repeated on a routed two-unit database, and scan_shift was not
compared.
