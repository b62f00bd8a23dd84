Layout run flow-gr-drc
======================

This run takes the layout of run flow-run16 and changes two things: the
region borders beside the keep-out, which crowded the global route at its
corners, and the via arrays between M7 and M8, which broke rule V7.M8.AUX.2
of the kit's DRC deck at every cut. The netlist is the snapshot of run
flow-run16, the flow ran at NUM_CORES = 4 in every stage, and the stages ran
in two folders:

==================  ================================================  =====================
folder              contents                                          flow files
==================  ================================================  =====================
``build/p2/runA``   new via arrays, placement of run flow-run16       ``flow/pdn.tcl``
``build/p2/runB``   new via arrays and region borders                 ``flow/pdn.tcl``,
                                                                      ``flow/regions.tcl``
==================  ================================================  =====================

The placement in ``build/p2/runA`` is the same as in run flow-run16 (the same
86 buffers after placement, 1,613 and 3,386 after the clock tree). Its global
route is compared with that of ``build/p2/runB``.

Overflow at the keep-out
------------------------

The global route of run flow-run16 ended 6 tracks over on 5 gcell edges, all
of them horizontal and next to the keep-out::

  comment: capacity:18 usage:21 congestion:3
  bbox = (71.8200, 58.1400) - (72.3900, 58.7100) on Layer -
  comment: capacity:18 usage:19 congestion:2
  bbox = (71.8200, 45.6000) - (72.3900, 46.1700) on Layer -

These are the gcells that the box's north-east and south-east corners cut.
The box blocks M1 to M4, so such a gcell keeps only the M2 and M4 tracks
outside the box (18 after the holdback). Every edge still had free tracks
(GRT-9010), so the overflow is against the held-back capacity.

The nets through the corner gcells were not local. They were long east-west
nets with pins on both sides of the box, for example checkpoint cells at
x = 55 to 57 um just west of it and buffers at x = 74.4 um just east of it.
The ``map_lo`` region ended at x = 73.602 um, 1.46 um past the east side of
the box, and the ``free`` region began there. The placer therefore put the
border logic of both regions against the box. Their wires crossed the band
of the box (y = 45.9 to 58.3 um), where only M5 to M7 are open, and bent
round its corners on M2 and M4.

Two trials that did not address this were left out:

* A ring of 2 um at 30% density round the box (partial placement blockages,
  clear of the endcaps and taps) ended with 13 tracks over on 13 edges, on all
  four corners. The ring moved cells but not the crossing nets.
* Holding back a further 30% or 60% of M2 to M4 in the gcells round the box
  (``set_global_routing_region_adjustment``, global route alone on the clock
  tree database of ``build/p2/runA``) gave 34 and 25 edges over, against 6
  for the same route without it.

``flow/regions.tcl`` now moves a region border that lies within 6 um of the
east or west side of the keep-out out to 6 um from it. ``map_lo`` now ends
and ``free`` begins at x = 78.144 um. ``map_lo`` gains 363 um2 and ``free``
loses as much. ``flow/check_targets.py`` passed all 23 targets on
``3_3_place_gp.def`` of both folders.

======================================  ===============  ===============  ===============
global route                            flow-run16       runA             runB
======================================  ===============  ===============  ===============
first routes, tracks over / edges       10,006 / 5,215   9,955 / 5,162    8,676 / 3,940
after the first pass                    1,031 / 913      987 / 869        397 / 379
end of the route                        6 / 5            5 / 5            1 / 1
end of the stage, after repairs         9 / 9            6 / 6            1 / 1
die above 100% of what routing fills    14.4%            14.2%            9.6%
======================================  ===============  ===============  ===============

The tightest area is still over the box (69.5, 52.4 to 71.8, 54.7 um in
``build/p2/runB``), at 122% of what detailed routing can fill on M5 to M7.
The one edge over at the end of the stage is at the west side of the box,
inside its band::

  comment: capacity:8 usage:9 congestion:1
  bbox = (59.2800, 53.5800) - (59.8500, 54.1500) on Layer -

The pictures show the routing congestion round the keep-out (x = 40 to
95 um, y = 30 to 75 um), from a global route of ``4_cts.def`` of each folder
by the open router with the flow's layers and capacities, and not from the
flow's own global route.

.. image:: ../doc/images/flow-gr-before.png
   :alt: congestion round the keep-out with the region border beside it (build/p2/runA)

.. image:: ../doc/images/flow-gr-after.png
   :alt: congestion round the keep-out with the border 6 um clear (build/p2/runB)

Vias between M7 and M8
----------------------

Rule V7.M8.AUX.2 marks every V7 cut that is not flush with the M8 wire above
it on two opposite sides. The M8 straps are 1.6 um wide and a cut is
0.032 um, so every V7 cut under them breaks the rule, however the array is
drawn. The marker count is the number of V7 cuts in the windows checked.
The grid has 333 arrays between M7 and M8. At the cut pitch of run
flow-run16 (0.078 um) each held 147 cuts (7 by 21), or 48,951 in all. The
kit's stock grid scripts for ASAP7 end at M6 (M5 for a block), so a stock
block has no V7 under M8 to compare with.

The drop was analysed as in run flow-run16 (the router's drop analysis on
``5_route.odb`` of run flow-run16, grid removed and inserted again from a
trial copy of ``flow/pdn.tcl``, banks at 6.2 mW each). The cut counts are
from the database after insertion.

====================================  ==============  ===========  ===========
M7 to M8 via                          cuts in all     VDD drop     VSS drop
====================================  ==============  ===========  ===========
cut pitch 0.078 um (flow-run16)       48,951 (147)    2.20%        1.97%
cut pitch 0.078 um, 4 columns         27,972 (84)     2.22%        1.99%
cut pitch 0.156 um                    14,652 (44)     2.25%        2.01%
cut pitch 0.078 um, 4 rows            9,324 (28)      2.35%        2.12%
cut pitch 0.312 um                    3,996 (12)      2.42%        2.19%
cut pitch 0.078 um, 3 by 3            2,997 (9)       2.57%        2.34%
cut pitch 0.078 um, 2 by 2            1,332 (4)       2.98%        2.75%
cut pitch 0.078 um, 1 by 1            333 (1)         5.07%        4.84%
====================================  ==============  ===========  ===========

The number in brackets is the cuts in each array. ``flow/pdn.tcl`` now uses
a cut pitch of 0.312 um, which leaves 12 cuts (2 by 6) in each array and
keeps 0.58% of margin to the specification's 3%. The same analysis on the
routed databases of both folders gave 2.42% and 2.19%.

The DRC deck ran through the sign-off command (``--only drc``) on the GDS of
each folder, with a copy of the sign-off configuration whose ``[files]``
name that GDS and DEF. The drc check passed in both, with no marker in a
rule that it judges. The counts below are the lines of each rule in
``drc/violations.txt``. On ``build/p2/runA`` the deck drew the same 38 of the
die's 187 windows as the whole sign-off of run flow-run16 (run
signoff-full3), by the extent of the M8 shapes in each window. On
``build/p2/runB`` it drew 36 of them and two others (y = 36.5 to 48.9 um in
place of 93.1 to 102.9 um), so that column compares only roughly.

================  ===============  ===========  ===========
rule              signoff-full3    runA         runB
================  ===============  ===========  ===========
V7.M8.AUX.2       8,637            704          748
V5.M6.AUX.2       8,159            7,512        6,987
V4.M5.AUX.2       2,257            2,257        2,201
M4.S.5            2,006            1,674        1,703
M1.S.2            1,321            1,316        1,223
LIG.S.4-5         1,199            1,195        1,101
V2.M3.AUX.2       1,120            1,120        1,092
V6.M7.AUX.2       712              712          768
M5.S.5            527              352          379
LIG.LISD.S.7      396              396          400
V0.S.1            127              127          136
M4.S.3            6                10           6
M4.S.4            6                6            4
GATE.ACTIVE.S.4   3                3            0
GATE.S.1          0                0            11
total             26,476           17,384       16,759
================  ===============  ===========  ===========

V7.M8.AUX.2 fell by the ratio of the cuts (12 to 147) on the same windows.
The other rules changed with the signal routing. The global route of ``build/p2/runA``
inserted no setup buffers where run flow-run16 inserted 530, so the
detailed route differs.

Figures
-------

================================  ===============  ===============  ===============
figure                            flow-run16       runA             runB
================================  ===============  ===============  ===============
final setup slack                 +27.8 ps         +27.9 ps         +30.9 ps
final TNS                         0                0                0
final hold slack                  +10.8 ps         +15.8 ps         +12.3 ps
router DRC                        0                0                0
design area                       8,944 um2        8,967 um2        8,899 um2
hold buffers after the tree       3,386            3,386            3,637
drop on VDD, flow's analysis      2.20%            2.42%            2.42%
drop on VSS, flow's analysis      1.97%            2.19%            2.19%
================================  ===============  ===============  ===============

The slacks are those of the flow's final report (``6_finish.rpt``).
Detailed routing ran on 4 threads here and on 8 in run flow-run16.

Not run
-------

* No sign-off check but drc ran on either layout: not the drop, timing at
  the corners, LVS or the rest. The drop figures above are the flow's own
  analysis, which came within 0.1% of sign-off in run flow-run16.
* Current density in the thinner via arrays was not checked.
* The deck ran on 38 of 187 windows, so the counts are of those windows.
* The scan shift check was not run on ``6_final.v`` of either folder.
* The congestion over the box itself (122% on M5 to M7) is unchanged.
