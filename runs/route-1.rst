====================================================
Runs cts-3, route-1 and place-7: Routing the Column
====================================================

1. Runs
=======

Run cts-3 built the planned trunk on place-6 (flow at commit 2d63908, with the SRAM clocks in groups of three) and repaired
hold in scan shift in a session of its own. Run route-1 then routed it globally. Run place-7 tried the next placement changes
on a copy of the flow and was judged by a probe of three congestion iterations.

2. Clock tree and scan hold
===========================

The tree met setup to -0.06 ns (TNS -0.10 ns) and hold to +0.05 ns at placement estimates. The scan-shift step found hold at
-0.25 ns, on the ports that the tester drives on scan_clk, and added 63 buffers to reach +0.05 ns. The latency table of the
tree step failed on this run with a Tcl error inside its catch, so its figures were not written. The same script wrote them
on the later run cts-4.

3. Global route
===============

With signals on Metal2 to Metal5, 50 congestion iterations left 585 overflows, all between x 1,400 and 2,200 um and y 600 and
1,000 um, around the lower history banks. The nets were the address and write-data gates of the history banks, shared with the
burst buffers, and repair buffers that the design repair had placed in the history channels on the way to them. Below are
two of them (cell, location in um).

::

    _002990_: _080327_/A2 @1480,556  _080070_/A2 @726,1399  _079930_/A2 @1559,1312  _079790_/A2 @1566,1123
              _079650_/A2 @1560,937  _079453_/A2 @1566,745  driver _079451_/Y @490,820
    net45742: wire45749/A @1707,737  driver wire45750/X @1881,488

No layer below TopMetal1 runs vertically over a macro, so every such net had to leave the column at its west edge. With
TopMetal1 open to signals between the supply straps (flow at commit cca534a), the same database routed globally with one
overflow, at the mouth of the lowest history channel. The run was then continued with that overflow allowed, to see the
timing at global route, and stopped in favour of route-2.

==========================  ==========  =========  ============
Layers                      Overflow    WNS (ns)   Hold (ns)
==========================  ==========  =========  ============
Metal2 to Metal5            585         not run    not run
Metal2 to TopMetal1         1           -0.99      -1.40
==========================  ==========  =========  ============

4. Placement probe (place-7)
============================

place-7 put the mouth cells west of the column's edge and gave each SRAM its own clock buffer at its channel's mouth. Its probe
left 1,471 overflows against 1,620 for place-6, because 55 logic cells that the global placement had left in the history
channels (the soft blockages hold the placer back, not out) kept their nets across the column. The flow now moves those cells
to the mouths too.

5. Not checked
==============

route-1 was not routed in detail. Its hold figure at global route was not examined, since the run was stopped.
