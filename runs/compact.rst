Compact derivative ren_compact: floorplan trials, global route and closure
==========================================================================

Revision A0's netlist (A0's synthesis, ``build/synth/ren.v``) laid out in the
compact slot (floorplan and budgets, section Compact derivative), with
``make VARIANT=compact`` into ``build/compact``, at four threads. Each run
below started from the tree of commit 2abc787 with the derivative's files as
they stood then; the settings each run added are in ``compact/config.mk``,
whose comments name the run that decided them. Every run repeats exactly at
four threads.

=================  ================  ================================================  ===========================================
run                stage reached     change against the run before                      result
=================  ================  ================================================  ===========================================
compact-cts-1      global placement  A0's regions sliced in the compact core            GPL-0301: hi map region at 108%
compact-cts-2      global placement  bands without least heights, free list at 65%      GPL-0301: no rows left for cells of no region
compact-cts-3      global placement  A0's bands again; the keep-out joins the free      flow check: a tap in the row below the
                                     list's slice in place of stretching the lo map's   keep-out, under its span, off its rail
compact-cts-4      clock tree        taps beside the keep-out moved off its span        -78.4 ps at the tree (A0 -73.1 ps)
compact-grt-1      global route      none (global route of compact-cts-4)               3 edges over by 1 track, +12.3 ps
compact-grt-2      global route      ring of 2 um at 50% density round the keep-out     9 edges over, +17.1 ps; dropped
compact-grt-3      global route      no layer hold-back in the keep-out's edge gcells   96 edges over by 158 tracks; dropped
compact-flow-4     GDS               compact-grt-1's settings, routed                   0 violations, +18.2 ps, drop 1.99%
signoff-compact-2  sign-off          none (compact-flow-4's layout)                     28 passed; record failed: no row yet
compact-drop-1     drop at the tree  drop analysis of the placed design                PSM-0069: 3 cells beside the keep-out cut off
compact-flow-5     GDS               the rows beside the keep-out hold no cell over    1 edge over by 1 track, +18.1 ps at global
                                     its span (commit 9098f4a)                         route; 0 violations, +40.8 ps, drop 1.97%
compact-drop-2     drop at the tree  none (compact-flow-5's tree database)             1.94% VDD, 1.96% VSS at 61.2 mW
clean-15           sign-off          the release run, commit 4c04cf1                   SIGNOFF PASS, 28 passed; +51.2 ps at SS
=================  ================  ================================================  ===========================================

Floorplan
---------

A0's slicing (run compact-cts-1) stretches the lo map's slice over the
keep-out, which stands at 40% of the core width. In the compact core that
left the free list, the hi map and the hi commit half 70 um of the 99 um
that their cells need at the regions' densities, and the hi map got 92% in
its box. Placement regions are closed to all other cells while they hold
cells, so taking the north and south bands down to what their regions need
(run compact-cts-2) left the 277 um2 of cells in no region 136 um2 of rows.
The slicing of the compact derivative (``--keepout-joins-slice``) shares the
width beside the keep-out among the five middle slices and widens the one
that holds the keep-out's centre, the free list's, by the box and its
clearance; the free list takes 65% like the other regions, in place of the
50% that kept room for later functional changes. Region densities are then
0.65 to 0.69 (A0 up to 0.754), and 1,728 um2 of the core lie outside the
regions against 1,420 um2 in A0.

In the compact outline the tap column at 59.29 um falls inside the keep-out's
span, in the rows below and above it, whose rail on the keep-out's edge stops
at the box (no M1 wire may enter it). The grid step moves such taps to the
nearer side of the span (run compact-cts-3; in A0's outline none stands
there, and A0's layout is unchanged).

Global route
------------

Run compact-grt-1: three gcell edges over their adjusted capacity by one
track each, all with free tracks, at the keep-out's north-east and south-east
corners (x 66.12 to 66.69 um), where the gcells that the box cuts keep a
0.15 um strip of M2 and M4. Usage: M2 52%, M3 48%, M4 64%, M5 37%, M6 64%, M7
32% (A0: 47, 43, 59, 32, 59, 28%); 821 mm of wire (A0 881 mm); the tightest
area 121% of what detailed routing can fill and 33.8% of the die above 100%
(A0 13.8%). Setup at SS after the global route's repair +12.3 ps (A0 +16.6
ps).

Two changes aimed at the corners made it worse and were dropped: a ring of
2 um at half density round the box (compact-grt-2) pushed cells north-east
into real congestion, nine edges over; taking the layer hold-back off M2 to
M4 in the gcells along the box (compact-grt-3) left those edges with less
capacity, not more, 96 edges over by 158 tracks. Since the three edges of
compact-grt-1 each had free tracks, as A0's one edge (run flow-run18) and the
grade's three had, and timing at global route was met, the layout was
routed with compact-grt-1's settings.

Detailed route
--------------

Run compact-flow-4: the detailed router ended with 0 violations and 0 antenna
violations; the flow's own figures were +18.2 ps of setup at SS and a static
drop of 1.99% on VDD and 1.96% on VSS at 62.0 mW, with the M9 pairs placed
over the bank columns at a pitch of 19.975 um.

Drop at placement
-----------------

``make placed-drop-compact`` runs the final report's drop analysis, with the
workload's activity and the banks' power, on the placed design before
routing. On the legalized placement and on the tree's database of run
compact-flow-4 it stopped with PSM-0069 (run compact-drop-1): three cells
(a clock buffer of the tree's first level, a hold buffer and a logic cell)
stood in the row below the keep-out under its span, where the rail stops at
the box. A later legalization moved them, and the final layout's grid is in
one piece (sign-off's grid check), but the rows beside the box are now kept
free of cells over its span (``KEEPOUT_RAIL_ROWS``).

Runs compact-flow-5 and compact-drop-2 (commit 9098f4a, in a clean checkout
of its own) laid the derivative out with those strips free. Global route
ended with one gcell edge one track over, with free tracks (the three of
compact-grt-1 less two), and +18.1 ps of setup; detailed routing ended with
0 violations, and the flow's final report gave +40.8 ps and 1.97% / 2.00%
of drop. ``make placed-drop-compact`` on its tree's database, before
routing, gave 1.94% on VDD and 1.96% on VSS at 61.2 mW, against the
sign-off's limit of 3% (design review C1). Run clean-15 built the same
layout again from commit 4c04cf1 (its final DEF is equal to that of
compact-flow-5), and its sign-off is in ``doc/closure_compact.rst``.

Run signoff-compact-2, the first sign-off, on compact-flow-4's layout, passed
28 checks, with +31.7 ps of setup at SS, +13.5 ps of hold and 62.09 mW, and
failed the record check alone, since ``runs/signoff.csv`` had no row for the
derivative yet; the release run writes it with ``--record``. Its first try
stopped at once: the locked pending list now lies in ``tb/``, and sign-off
takes one list only, so the project's rows moved from ``signoff/pending`` to
``tb/pending``, narrowing the locked row ``*`` to them.
