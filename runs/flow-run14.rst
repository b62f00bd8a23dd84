Layout run flow-run14
=====================

This is the layout that went to the last whole sign-off (run signoff-full).
It is run flow-run13 with M6 straps across the banks. With one M6 strap
crossing each bank, the bank current ran along the 0.12 um M5 straps of the
bank grid for up to 16 um, and the sign-off of run flow-run13 still found a
drop of 9.8% on VDD and 8.9% on VSS at the east banks::

  fail drop/VDD: 9.8397 % (at most 3), 68.9 mV at u_log.g_bank[5].u_bank.u_ram (158.96, 61.584)
  fail drop/VSS: 8.9449 % (at most 3), 62.6 mV at u_log.g_bank[3].u_bank.u_ram (158.96, 42)

The bank grid of ``flow/pdn.tcl`` now has M6 pairs across each bank every
2.4 um, joined to the M5 straps below and to the M7 pair over the column
above. The netlist is the synthesis of commit edd005a at NUM_CKPT = 3, and the
stages ran in ``build/flow/run14``.

Figures by stage
----------------

Timed as in run flow-run9: slow corner, 5% OCV and 35 ps of setup
uncertainty, hold over both corners with 8 ps. Placement with ideal clocks,
the tree with propagated clocks, each with wire estimates, then global route
and the extracted final layout.

==============  ========  ======  ========  ==========  ===========  ================
stage           WNS/ps    TNS/ps  hold/ps   area/um2    overflow     DRC
==============  ========  ======  ========  ==========  ===========  ================
placement       +7.4      0       -10.4     8,537       --           --
clock tree      +20.7     0       +20.0     8,896       --           --
global route    +16.9     0       +19.8     8,949       5 edges      --
final           +29.5     0       +15.5     8,949       --           0 violations
==============  ========  ======  ========  ==========  ===========  ================

The area includes the eight banks.

=================================================  ==========  ========
path                                               placement   final
=================================================  ==========  ========
pick loop, ``u_free.free_vec`` to ``u_free.pick``  +21.0       +29.5
map loop, ``u_free.pick`` to the map entries       +75.8       +157.4
map loop, map entries to ``u_rename.r_*``          +156.8      +138.5
worst path into the map entries                    +75.6       +60.9
=================================================  ==========  ========

The worst end of the placed design was ``u_free.free_vec[65]`` (+7.4 ps), in
the refill of the free list. The final pick loop runs from
``u_free.free_vec[24]`` to ``u_free.pick[29]`` over 47 um, and the worst map
path from ``u_log.rd_rec[97]`` to ``g_map[0].u_map.g_entry[7].value[7]`` over
71 um.

Clock tree
----------

From ``flow/clock_report.tcl`` on ``4_cts.odb`` (midway between early and
late arrival, ps)::

  clk     slow    all           5945    263.8    275.9    291.0     27.3
  clk     slow    banks            8    218.9    227.9    235.0     16.0
  clk     slow    ports          758    266.5    276.8    285.0     18.4
  clk     fast    all           5945    148.6    156.3    168.4     19.9
  clk     fast    banks            8    129.2    135.1    144.6     15.4
  clk     fast    ports          758    148.7    159.5    168.4     19.7
  hclk    slow    all            100    118.7    120.2    121.1      2.4
  hclk    fast    all            100     61.8     64.3     65.6      3.7
  corner   launch     bank     lead       hold  endpoint
  slow      277.4    227.9     49.5      102.6  u_log.g_bank[6].u_bank.u_ram/wdata_in[11]
  fast      156.8    135.1     21.7       20.4  u_log.g_bank[3].u_bank.u_ram/wdata_in[1]

By late arrival at SS, as the branch was tuned, the banks lead their 487
launching registers by 50.2 to 67.3 ps. The 139 gated branches sit inside the
27.3 ps of skew of the whole tree at the slow corner. Repair after the tree
inserted 3,565 hold buffers.

Global and detailed route
-------------------------

The global route ended with 5 gcell edges one track over the adjusted
capacity, in the column through the keep-out that run flow-run9
describes. Detailed routing on 8 threads ended with no violation, and no
antenna violation was found. Filler cells fill every row. The GDS was merged
with the banks as black boxes (``GDS_ALLOW_EMPTY = fake.*``).

The project's shift check (``python3 scripts/scan_shift.py`` on
``6_final.v``) traced the nine chains through the new buffers and shifted a
pattern through each of them::

  scan shift: PASS on results/asap7/ren/base/6_final.v, 9 chains, 6040 flops

Pictures
--------

Drawn with ``flow/picture.tcl`` from the run's DEFs, with
``QT_QPA_PLATFORM=offscreen PICTURE_DEF=DEF PICTURE_DIR=DIR openroad -exit
flow/picture.tcl``, and scaled with ``convert IN -resize 60% -colors 64 OUT``:

* ``doc/images/flow-run14-placed.png``: ``3_place.def``, picture ``placement``.
* ``doc/images/flow-run14-routed.png``: ``6_final.def``, picture ``grid``, with
  the routed nets and the supply straps.
* ``doc/images/flow-run14-congestion.png``: ``5_1_grt.def`` with
  ``PICTURE_CONGESTION=1``. The map comes from a global route of the DEF in
  OpenROAD with the flow's layers and capacities, because the flow's own
  database does not open there, so it shows the same placement but not the
  router's own figures.

Open
----

* Five gcell edges of the global route are one track over.
* The bank lead is 21.7 ps at the fast corner.
* No metal fill was added, since the platform has no fill rules.
