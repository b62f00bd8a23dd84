Layout run flow-run9
====================

The committed RTL at NUM_CKPT = 3 (commit edd005a) was synthesized with the
settings of ``tools/synth.tcl`` into ``build/flow/synth`` and taken through
the stock flow to GDS with the scripts in ``flow/``, on the working tree over
that commit. The stages ran in ``build/flow/run9`` as the flow commands of
``tools/tools.mk`` run them, with the flow's own work folder and a copy of the
netlist. Every stage left a database and a DEF (``results/asap7/ren/base``).

Figures by stage
----------------

Slack is at the slow corner with 5% OCV and 35 ps of setup uncertainty. Hold
is the worst of both corners with 8 ps of uncertainty. Placement is timed with
ideal clocks and wire estimates, the tree with propagated clocks and wire
estimates, global route with its own parasitics, and the final layout with the
parasitics that the flow extracted.

==================  ========  ======  ========  ==========  ==============
stage               WNS/ps    TNS/ps  hold/ps   area/um2    utilization
==================  ========  ======  ========  ==========  ==============
synthesis estimate  +12       --      --        7,186.4     --
placement           +39.5     0       -10.1     8,554       54%
clock tree          +33.5     0       +20.0     8,833       55%
global route        +20.7     0       +20.0     8,944       56%
final               +28.3     0       +12.4     8,935       56%
==================  ========  ======  ========  ==========  ==============

The loops that bound the clock:

==================================================  ==========  ========  =====================================
path                                                placement   final     worst end point (final)
==================================================  ==========  ========  =====================================
pick loop, ``u_free.free_vec`` to ``u_free.pick``   +39.5       +28.3     ``u_free.pick[58]``, 47 um
map loop, ``u_free.pick`` to the map entries        +108.9      +130.5    ``g_map[0]...g_entry[4].value[0]``
map loop, map entries to ``u_rename.r_*``           +115.2      +133.7    ``u_rename.r_src[75]``, 93 um
worst path into the map entries                     +108.9      +85.2     from ``u_log.rd_rec[98]``, 182 um
==================================================  ==========  ========  =====================================

The placement target of -60 ps was met with the floorplan, regions, pins and
placement settings as committed, so none of them was changed for timing.

Clock tree
----------

The tree builder would have put the eight banks on a tree of their own. Their
clock pins (``rclk``, ``wclk``) are therefore taken off ``clk`` before the tree
is built (``flow/pre_cts.tcl``) and given a branch of their own after it
(``flow/post_cts.tcl``). Clock wires are estimated on M5.

Two first attempts hung each bank on a net of the built tree. A buffer on a
leaf or a low tap came in 3 to 16 ps late instead of 60 ps early, and moving
it to taps higher up loaded those nets so much that their subtrees slowed by
about 40 ps and the banks swung between 7 ps late and 116 ps early. The branch
now starts at the clock port beside the root buffer, so that it loads no net
of the register tree: a BUFx12f trunk there, a BUFx4f beside the clock pins of
each bank, and BUFx2 delay buffers between them, one at a time, until each
bank is no more than 7 ps short of 60 ps ahead of the mean arrival at the 487
registers that launch into the banks. Three or four delay buffers per bank
were needed. Timing was then repaired with the SDC read again.

From ``flow/clock_report.tcl`` on ``4_cts.odb`` (midway between early and
late arrival)::

  clk     slow    all           5945    273.6    282.0    292.3     18.6
  clk     slow    banks            8    227.3    231.8    235.3      8.0
  clk     slow    ports          758    277.7    282.0    289.7     12.0
  clk     fast    all           5945    149.8    159.5    166.5     16.8
  clk     fast    banks            8    127.9    137.5    146.1     18.2
  hclk    slow    all            100    121.3    122.0    122.8      1.4
  corner   launch     bank     lead       hold  endpoint
  slow      284.2    231.8     52.5      111.8  u_log.g_bank[6].u_bank.u_ram/wdata_in[10]
  fast      160.6    137.5     23.1       20.6  u_log.g_bank[5].u_bank.u_ram/wdata_in[4]

By late arrival, as the tap was set, the banks lead by 54 to 63 ps at the slow
corner. The delay buffers speed up more than the tree at the fast corner, so
the lead there is only 23 ps, and hold into the banks was met by repair with
20.6 ps to spare. Repair after the tree inserted 3,528 hold buffers, against
5,357 in run8.

Bank pins and the M4 tracks
---------------------------

The first global route stopped on every bank pin::

  [ERROR DRT-0073] No access point for u_log.g_bank\[0\].u_bank.u_ram/rdata_out[0] (fakeregfile_32x46).
  1040 pins have none

The banks' M4 pins stand 0.108 um above the macro's origin on a 0.096 um
pitch, and the M4 tracks run on a 0.048 um pitch from 0.012 um. With a 2.0 um
gap the slot pitch of 18.8 um is not a whole number of tracks, so no bank had
its pins on tracks. ``flow/macros.tcl`` now puts the first bank of each column
on the track grid and steps by 392 tracks (18.816 um), which makes the gaps
2.016 um. ``flow/check_targets.py`` takes a gap of 2 um up to one track over,
and was seen to fail on gaps of 2.116 and 1.916 um and of 1.992 and 2.040 um.

======  ==============================  ================
bank    y before, um                    y after, um
======  ==============================  ================
0, 1    15.39                           15.408
2, 3    34.19                           34.224
4, 5    52.99                           53.04
6, 7    71.79                           71.856
======  ==============================  ================

Global route capacity
---------------------

The platform holds back a quarter of every routing layer. At that, the global
route overflowed by 1,872 tracks on 1,786 gcell edges, almost all on the
horizontal layers (M2 355, M4 682, M6 829), although every edge had free
tracks. ``flow/pre_global_route.tcl`` sets the capacity of each layer in the
PRE_GLOBAL_ROUTE hook. Each setting was judged at global route:

=====================================================  ==========================
adjustment M2 / M3 / M4 / M5 / M6 / M7                 overflow after repair
=====================================================  ==========================
0.25 on every layer (stock)                            1,872 tracks, 1,786 edges
0.25 / 0.25 / 0.15 / 0.15 / 0.10 / 0.10                21 tracks
0.20 / 0.20 / 0.10 / 0.15 / 0.10 / 0.10                17 tracks
0.15 / 0.20 / 0.05 / 0.15 / 0.05 / 0.10 (kept)         6 tracks, 6 edges
the same, 100 congestion iterations instead of 30      6 tracks, 6 edges
=====================================================  ==========================

The last six edges are one track over, on M2 and M4, at x = 69 to 70 um
between y = 55 and 74 um, that is over the top edge of the keep-out and north
of it. The congestion map (run flow-run13) shows a column of crowded gcells
from the south edge to the north edge through the keep-out, between the west
map copy and the free list, and the keep-out leaves only M5 and above to
cross it there. Detailed routing (8 threads) ended with no violation after
eight optimization iterations, and found no antenna violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Layout sign-off
---------------

The layout checks of the sign-off ran on this layout (``signoff run
signoff/ren.toml --only slack,electrical,clocks,routing,placement,macros,grid,antenna
--out build/signoff/layout -j 4``). Placement, grid, macros, routing, slack
and clocks passed, with setup +42.4 ps at SS, hold +16.4 ps at FF and a port
skew of 14.3 ps at SS (limit 58.8 ps). Antenna is not applicable on this kit.
Electrical failed on one item::

  fail port_buffers 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The last flop of a chain also feeds logic, and only the other seven chains had
picked up a buffer in repair. Run flow-run11 gives every scan output a buffer
of its own.

Open
----

* The global route keeps 6 gcell edges one track over its adjusted capacity
  (run flow-run10 tried a density limit around the keep-out).
* The floorplan description still gives the bank gaps as 2 um; they are now
  2.016 um.
* No metal fill was added. The platform has no fill rules, and sign-off asks
  for filled rows, which filler cells give.
* The bank lead is 54 to 63 ps at the slow corner but only 23 ps at the fast
  one.
* The layout has not been proved equal to the synthesized netlist in this run.
