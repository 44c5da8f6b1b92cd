=====================================
Natoma-BDM Runs
=====================================

Every run of the flow that decided something is listed below, failed ones too. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV, hold at the fast corner. Before the clock tree, clocks are ideal and parasitics are placement estimates. Area is
the placed standard-cell and macro area.

=========  ========  ==============  ========  =========  =========  ==========  =====  ============
Run        Commit    Stage reached   WNS (ns)  TNS (ns)   Hold (ns)  Overflow    DRC    Area (mm2)
=========  ========  ==============  ========  =========  =========  ==========  =====  ============
place-1    6d93f40   placement       -0.03     -0.24      -0.67      n/a         n/a    2.053
place-ks   6d93f40*  placement       -1.06     -648.3     -0.70      n/a         n/a    2.023
cts-1      6d93f40   clock tree      -1.23     -1.99      +0.04      n/a         n/a    n/a
grt-1      6d93f40   global route    n/a       n/a        n/a        18,852      n/a    n/a
place-2    9081138   placement       -0.91     -135.3     -0.51      2,697       n/a    2.073
place-3    f51875b   placement       -0.89     -209.8     -0.51      n/a         n/a    2.058
cts-2      f51875b   global route    -0.92     -242.3     +0.05      4,203       n/a    n/a
place-4    f51875b*  placement       -1.30     -1,079.9   -0.51      n/a         n/a    n/a
place-5    f51875b*  placement       -0.92     -226.5     -0.51      n/a         n/a    2.064
place-6    2d63908   placement       -0.06     -0.25      -0.51      1,620       n/a    2.096
cts-3      2d63908   clock tree      -0.06     -0.10      +0.05      n/a         n/a    n/a
route-1    cca534a*  global route    -0.99     n/a        -1.40      585 / 1     n/a    n/a
place-7    ce079ea*  clock tree      -0.08     -0.15      +0.05      1,471       n/a    2.099
place-8    cca534a   placement       -0.15     -0.22      -0.51      n/a         n/a    2.098
cts-4      cca534a   clock tree      -0.08     -0.15      +0.05      n/a         n/a    n/a
route-2    96b3636   sign-off        -0.64     -21.4      +0.05      0           0      2.149
eco-1      9cf4d50   sign-off        -0.75     -8.4       +0.05      0           0      n/a
place-9    5b47bef   placement       +0.03     0.00       -0.51      n/a         n/a    n/a
place-10   d9c6472   placement       +0.04     0.00       -0.51      n/a         n/a    n/a
route-3    bfd5e10   global route    +0.10     0.00       +0.05      22          n/a    n/a
eco-2      680087e*  sign-off slack  -0.49     -4.65      +0.06      n/a         0      n/a
route-4    82aea03   sign-off        +0.31     0.00       -0.12      0           0      1.953
eco-3      6735bbc*  ECO, antenna    +0.20     0.00       +0.06      n/a         0      n/a
route-5    3a01801   sign-off        +0.10     0.00       +0.02      0           0      1.959
route-6    39a41b3   SIGNOFF PASS    +0.168    0.00       +0.052     0           0      1.950
route-7    036802b   SIGNOFF PASS    +0.168    0.00       +0.052     0           0      1.950
eco-4      dd8eb1f*  sign-off        -0.121    -0.12      +0.055     n/a         0      n/a
route-8a   7c11940   ECO, stopped    -0.29     -5.69      -0.02      0           0      n/a
route-8b   f10d22c   ECO, stopped    -0.35     -0.35      -0.13      0           0      n/a
route-8c   0d1992d   sign-off        +0.183    0.00       +0.051     0           0      1.949
route-8    68aae6b   SIGNOFF PASS    +0.346    0.00       +0.052     0           0      1.952
route-9    53b6fc1   ECO fix, stop   +0.21     0.00       +0.03      0           n/a    n/a
route-10   d12e5a3   SIGNOFF PASS    +0.367    0.00       +0.029     0           0      1.947
repeat-1a  bda9654   SIGNOFF PASS    +0.248    0.00       +0.049     0           0      1.951
repeat-1b  bda9654   route           -0.05     -0.11      -0.03      0           0      n/a
repeat-1c  e611694*  SIGNOFF PASS    +0.248    0.00       +0.051     0           0      1.951
eco1-1     bdbb5d4*  sign-off, ECO   +0.248    0.00       +0.051     0           0      1.954
route-11   cdd3d54   SIGNOFF PASS    +0.248    0.00       +0.051     0           0      1.951
eco1-2     90cc2d0*  sign-off, ECO   +0.248    0.00       +0.051     0           0      1.954
route-12   90cc2d0   sign-off, ECO   +0.248    0.00       +0.051     0           0      1.954
route-13   6d0fbf5   ECO fix, stop   n/a       n/a        n/a        0           n/a    n/a
route-14   81da946   SIGNOFF PASS    +0.248    0.00       +0.051     0           0      1.954
route-15   ef310d2   ECO fix, stop   n/a       n/a        n/a        0           n/a    n/a
route-16   8ae16d3   global route    n/a       n/a        n/a        n/a         n/a    n/a
route-17   b02fbca*  SIGNOFF PASS    +0.074    0.00       +0.033     0           0      1.949
=========  ========  ==============  ========  =========  =========  ==========  =====  ============

Runs marked \* used a scratch copy of the flow: place-ks changed the synthesis settings (runs/place-ks.rst), place-4,
place-5 and place-7 tried placement changes that the next commit took up or dropped (runs/place-4_to_6.rst,
runs/route-1.rst), and route-1 allowed the one overflow left with TopMetal1 to see the timing at global route. For
route-1 the overflow column gives Metal2 to Metal5, then Metal2 to TopMetal1 (50 iterations each). The records of the runs
are in this folder: runs/cts-1_grt-1.rst for the first clock tree and global route, runs/place-ks.rst for the prefix-adder
synthesis, runs/place-3_cts-2.rst for the channel placement and the planned trunk, runs/place-4_to_6.rst for the history mouths
and the repair slew limit, runs/route-1.rst for the first global routes of the planned trunk, runs/route-2.rst for the first routed block and its
sign-off runs, runs/eco-1.rst for the first ECO on it, runs/place-9_10.rst for the first placements with two ACS units, runs/route-3.rst for the strap that blocked the history
mouths, runs/correlation-1.rst for the flow's timing against sign-off's, and runs/eco-2.rst for the incremental ECO, which ran
on route-2's database (four ACS units) with sign-off's slack check only, and runs/route-4.rst for the first full-size block
with two ACS units taken to sign-off. Its hold figure is the scan_shift miss; hold in func is +0.06 ns. runs/eco-3.rst
records the two-pass ECO with clock balance on route-4's routed database, run in a scratch copy with the scripts of the
commit after 6735bbc; its figures are the flow's, on its own extraction. runs/route-5.rst records the first whole run with
the constant cleanup and the two-pass ECO (routed at 6735bbc, ECO onwards at 3a01801). runs/route-6.rst records the run that
was signed off first (release 1.0): the channel-aware clock trees from route-5's placement, with the commit of each stage;
its row gives the commit of its sign-off run. runs/route-7.rst records the run behind release 1.1: one
uninterrupted ``make signoff`` from a clean clone, whose figures equal route-6's. Its section 4 records eco-4, the ECO that
took the padding out in front of T_OUT's late leaves, run from the ECO on in a scratch copy of route-6's routed database with
the scripts of dd8eb1f: the trunk report passed, sign-off failed on setup and clock-pin slew, and the change was reverted. runs/route-8.rst records the run behind release 1.2: the SRAM
channels kept to their own cells, leaf clusters bounded by span, and a last ECO stage for slew misses, in one uninterrupted
``make signoff`` from a clean clone. Its section 5 records three runs on the way, each from a clean clone: route-8a and
route-8b, stopped in the ECO (their rows give the route stage's extracted timing), and route-8c, which ended on one slew
miss; its row gives sign-off's figures of that run, and its resumed sign-off with a first version of the last ECO stage
(commit 99c0a2f) passed sign-off but broke the trunk's skew. runs/route-10.rst records the run that is signed off now
(release 1.3): the ECO balances the SRAM branches on their own against the SRAM band, on a spine of short nets, and the
ECO fix stage trims the SRAM clock pins and any flop leaf at the band's edge in two passes on extractions. Every own check
passed in that run. Its section 3 records the trials on route-8's route database and route-9, a clean run stopped in its
ECO fix stage (its row gives the route stage's extracted timing).
Runs up to eco-1 have four ACS units; from place-9 on the block has two, on the outline fixed at 632 die steps. The route-2 row gives sign-off's figures, with extracted parasitics and propagated clocks, and DRC markers of
the kit's main rules. Runs place-8 onwards use
the netlist with vector ports (commit cca534a). Other overflow figures come from a probe of
the global router with three congestion iterations. runs/repeat-1.rst records
repeat-1a and repeat-1b, two fresh clones of one commit built side by side, whose stage outputs match from synthesis to the
route (repeat-1b's row gives the flow's own figures at the end of its route stage), and repeat-1c, which is repeat-1a's
build continued by make from the ECO fix stage at commit e611694 after four trials there (marked * because its earlier
stages were built at bda9654, whose files for those stages are the same): it is signed off with every own check passing. runs/eco1-1.rst records the first functional ECO on repeat-1c's database in the same clone (marked * for
that reason): sign-off failed only the frozen check, on its exceptions, and the ECO's goal on rerouted nets. runs/eco1-2.rst
records the ECO with the start's proved equivalent nets in the same clone (marked *), whose full sign-off failed only on
the pending row of the goal it now met. runs/route-14.rst records route-11 to route-14, clean clones of the released
files: route-11 (base signed off, stopped in the superseded ECO), route-12 (base signed off; the ECO failed drc and lvs
for a GDS that make did not build, and goals on the stale pending row), route-13 (stopped once route-12's fault was found)
and route-14, the release run, whose row gives the ECO's database (base and ECO each SIGNOFF PASS). runs/route-17.rst
records release 1.5, whose synchronizers sample the reset pins: route-15 (stopped by a crash in the antenna repair after
the ECO's cell edits), route-16 (stopped when the bench refused its FIFO write side) and route-17, built in a clean clone
from afc7142 and continued by make from the ECO fix stage at b02fbca (marked * for that reason), whose stages' inputs at
b02fbca are those it was built with.

Run place-2 keeps the SRAM channels clear with soft blockages (runs/cts-1_grt-1.rst, section 4). Its worst paths end in the
state file (u_state_file.banks[*].states[*].value[29]), the add-compare-select stage S5 of the survivor loop, which
place-1 closed to -0.03 ns. With the channels clear the same logic sits at 55% utilization in less area, and the S5 stage
has no margin for the longer wires.
