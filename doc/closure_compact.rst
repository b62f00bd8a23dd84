Closure of the compact derivative
=================================

The compact derivative ``ren_compact`` is revision A0's RTL and netlist (A0's
synthesis, three checkpoints, no spares, no ECO) laid out for the core's
compact slot at 850 MHz, with A0's clocks, constraints, pins and limits and a
die of 14,399.4 um2 in place of 17,108.8 um2. Its settings are in
``compact/``, and its floorplan in the Argali-REN floorplan and budgets,
section Compact derivative. The trials are recorded in ``runs/compact.rst``.

Closure
-------

Three things had to change from A0's flow, each found by a run that failed,
and three attempts were made at the global route's overflow.

1. Regions. A0's slicing stretches the lo map's slice over the keep-out at
   40% of the core width, which in the compact core left the free list, the
   hi map and the hi commit half 70 um of the 99 um they need: global
   placement stopped with the hi map's region at 108% (run compact-cts-1).
   Taking the north and south bands down to their regions' needs left the
   cells of no region too few rows, since a region that holds cells is closed
   to all others (run compact-cts-2). The slices now share the width beside
   the keep-out, and the free list's slice, which holds the keep-out's
   centre, is widened by it; the free list takes 65% like the other regions,
   since the derivative carries no later change.
2. Rails beside the keep-out. The tap column at 59.29 um falls inside the
   keep-out's span in the rows below and above it, whose rail stops at the
   box (run compact-cts-3); those taps move to the nearer side of the span.
   The drop analysis before routing then found a clock buffer, a hold buffer
   and a logic cell in the same two row strips (run compact-drop-1), so the
   strips hold no cell over the box's span.
3. Grid. The grade's grid with three M7 pairs over each bank column, and the
   M9 pairs placed by query over the bank columns and evenly between them at
   19.975 um (design review C1).

Global route. The first route (run compact-grt-1) left three gcell edges
over by one track each at the keep-out's east corners, where the gcells that
the box cuts keep a 0.15 um strip of M2 and M4, all with free tracks; setup
was met at +12.3 ps. A ring of half density round the box (compact-grt-2,
nine edges over) and taking the layer hold-back off the keep-out's edge
gcells (compact-grt-3, 96 edges over) made it worse and were dropped. With
the rail strips kept free the final layout's route left one edge one track
over (run compact-flow-5, as A0's one edge in run flow-run18), the layout
was routed, and detailed routing ended with 0 violations and 0 antenna
violations. No ECO stage was needed: sign-off found no violation to fix.

Sign-off
--------

Run clean-15 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 4c04cf1 into an empty build folder beside the project) ended, for
the derivative::

  SIGNOFF PASS ren_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its own checks passed: four-state reset and scan shift through all nine
chains (6,037 flops) on the final netlist, and the target check on the
placed and final DEF (24 passed each, with the outline, keep-out, pin sides,
chains and layers). On the same layout ``signoff run --release`` ended as
recorded in ``runs/release-15.rst`` (run release-compact-15).

==============================  =========================  ===========================
figure                          ren_compact (clean-15)     A0 (clean-15)
==============================  =========================  ===========================
die                             150.228 x 95.85 um,        164.16 x 104.22 um,
                                14,399.4 um2               17,108.8 um2
utilization at the floorplan    54.83% (target 55 +- 1)    45.9%
utilization, placed / final     63.14% / 66.28%            53.34% / 56.29%
setup at SS                     +51.2 ps (pick loop)       +43.0 ps
setup at FF                     +278.4 ps                  +287.1 ps
hold at SS                      +34.4 ps                   +34.8 ps
hold at FF                      +8.5 ps                    +11.1 ps
scan shift at SS                setup +891.7 ps            setup +666 ps
global route overflow           1 edge, 1 track            1 edge, 1 track
static drop, sign-off           1.56% VDD, 1.56% VSS       2.54% VDD, 2.36% VSS
drop before routing (flow)      1.94% VDD, 1.96% VSS       --
power on the workload           61.94 mW                   62.2 mW
port skew at SS (clk)           18.6 ps                    24.7 ps
cells                           50,274                     50,274
wire                            676 mm                     735 mm
hold at FF, worst endpoint      ``dec_op[0]`` into decode  ``dec_op[74]`` into decode
DRC markers                     21,919, no failing class   18,336
==============================  =========================  ===========================

Hold at FF is the smallest margin, 8.5 ps on ``dec_op[0]`` into decode's
skid register (the hold margin of the flow is 20 ps with the 8 ps
uncertainty inside it). The static drop is lower than A0's because the M9
pairs stand over the bank columns, where A0's worst drop sat 13 to 19 um
from the last pair.

Paths by class
--------------

``make VARIANT=compact paths`` on the sign-off's extracted layout at SS,
beside A0's figures of run clean-12:

================  =========  =========  =========
class             A0 setup   setup      hold
================  =========  =========  =========
pick loop         +43.0 ps   +51.2 ps   +41.8 ps
free list         +43.7 ps   +55.4 ps   +44.2 ps
credit inputs     +80.0 ps   +60.0 ps   +61.4 ps
bank write        +90.2 ps   +74.6 ps   +112.5 ps
decode inputs     +115.8 ps  +76.6 ps   +34.4 ps
map loop          +128.6 ps  +104.2 ps  +49.4 ps
ROB inputs        +123.8 ps  +107.5 ps  +66.5 ps
dispatch outputs  +185.4 ps  +190.7 ps  +113.4 ps
decode outputs    +343.4 ps  +338.1 ps  +211.2 ps
bank read         +657.5 ps  +667.0 ps  +122.5 ps
================  =========  =========  =========

The loops inside the free list gained from the shorter spans; the input
classes lost 16 to 39 ps, since the regions that take them lie closer
together and the pins denser (3.2 per um on the south edge).

Layout
------

.. image:: images/clean-15-compact-layout.png
   :width: 360
   :alt: final layout of the compact derivative, run clean-15, cells shaded by unit

The picture is the final layout of run clean-15 (``make picture
PICTURE_DEF=build/compact/flow/results/asap7/ren/base/6_final.def
PICTURE_RUN=clean-15-compact``), shaded by unit with A0's colour key
(Closure of revision A0, section Layout): the free list (green) round the
keep-out in the centre, the maps (yellow) on both sides, the commit halves
beside the bank columns.

Hand-off
--------

The views (``make handoff-compact``: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC) are written from the derivative's layout with its own
keep-out, and read back as the grade's are; the figures are in
``runs/release-15.rst`` (run handoff-compact-15). The views are written from
A0's constraint files, which the derivative's constraints read.

Open
----

* Global route leaves one gcell edge one track over at the keep-out; the
  router's model of the gcells that the box cuts is the cause, and detailed
  routing ends clean.
* The plan kept the keep-out's neighbours for the lo map's read logic; in
  the compact core the lo map's slice ends west of the box, and the free
  list's region holds it, since A0's rule starved the east half (run
  compact-cts-1). The map loop kept +104.2 ps, so timing did not suffer,
  but the plan's placement around the box is not what was built.
* Hold at FF is the smallest margin of the five configurations, +8.5 ps on
  ``dec_op[0]`` (A0 +11.1 ps).
* The derivative's constraints read A0's files (by the flow's project root or
  their own place), and its views are written from A0's files directly; a
  change to A0's constraints reaches the derivative without a change in
  ``compact/``.
* The drop before routing is measured on the tree's database, since the
  legalized placement before the tree still had cells in the rail strips
  beside the keep-out (run compact-drop-1).
* The bank view has one typical corner, so paths through the banks are
  estimates in sign-off.
* The tightest area of the global route is 121% of what detailed routing
  can fill, and 31.9% of the die lies above 100% (A0 13.8%), so a later
  change in this outline has little routing room in the centre.
