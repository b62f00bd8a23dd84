Layout run flow-run12
=====================

This run is flow-run11 with the scan ports held: ``flow/scan_stitch.tcl``
marks the net of ``scan_en`` and the nets of the ``scan_out`` buffers
dont-touch once the enable tree and the chains are built. In run flow-run11
timing repair had moved the enable of ``u_hrst_sync.q`` onto the ``scan_en``
port net, so the port met logic. Now the port drives the first buffer of the
enable tree alone, and every ``scan_out`` port its own buffer. The netlist is
the synthesis of commit edd005a at NUM_CKPT = 3 (50,806 cells, 6,045
registers, 7,186.4 um2), and the stages ran in ``build/flow/run12``. Placement
is the same as in run flow-run11, because the change acts only on later
repairs. Its whole sign-off was stopped after six minutes, when the sign-off
of run flow-run11 had shown the supply drop that run flow-run13 mends.

Figures by stage
----------------

Timed as in run flow-run9: slow corner, 5% OCV and 35 ps of setup
uncertainty, hold over both corners with 8 ps. Placement with ideal clocks,
the tree with propagated clocks, each with wire estimates, then global route
and the extracted final layout.

==============  ========  ======  ========  ==========  ===========  ================
stage           WNS/ps    TNS/ps  hold/ps   area/um2    overflow     DRC
==============  ========  ======  ========  ==========  ===========  ================
placement       +20.9     0       -10.6     8,525       --           --
clock tree      +22.7     0       +20.0     8,901       --           --
global route    +19.2     0       +20.0     8,953       4 edges      --
final           +28.4     0       +11.5     8,953       --           0 violations
==============  ========  ======  ========  ==========  ===========  ================

The area includes the eight banks.

=================================================  ==========  ========
path                                               placement   final
=================================================  ==========  ========
pick loop, ``u_free.free_vec`` to ``u_free.pick``  +20.9       +28.4
map loop, ``u_free.pick`` to the map entries       +139.1      +152.3
map loop, map entries to ``u_rename.r_*``          +133.6      +104.9
worst path into the map entries                    +129.3      +74.7
=================================================  ==========  ========

The final pick loop runs from ``u_free.free_vec[33]`` to ``u_free.pick[19]``
over 41 um, and the worst map path from ``u_log.rd_rec[75]`` to
``g_map[1].u_map.g_entry[0].value[4]`` over 74 um.

Clock tree
----------

From ``flow/clock_report.tcl`` on ``4_cts.odb`` (midway between early and
late arrival, ps)::

  clk     slow    all           5945    270.1    277.5    287.9     17.8
  clk     slow    banks            8    217.2    225.6    233.8     16.6
  clk     slow    ports          758    270.7    278.9    287.0     16.3
  clk     fast    all           5945    148.6    158.0    168.3     19.7
  clk     fast    banks            8    129.2    133.9    137.7      8.6
  clk     fast    ports          758    151.8    160.0    165.2     13.4
  hclk    slow    all            100    118.9    119.6    120.1      1.2
  hclk    fast    all            100     65.0     65.7     66.3      1.3
  corner   launch     bank     lead       hold  endpoint
  slow      275.4    225.6     49.8       97.4  u_log.g_bank[0].u_bank.u_ram/wdata_in[21]
  fast      156.1    133.9     22.2       21.7  u_log.g_bank[0].u_bank.u_ram/wdata_in[21]

By late arrival at SS, as the branch was tuned, the banks lead their 487
launching registers by 48.5 to 66.5 ps. The 139 gated branches sit inside the
17.8 ps of skew of the whole tree. Repair after the tree inserted 3,475 hold
buffers.

Global and detailed route
-------------------------

The global route ended with 4 gcell edges one track over the adjusted
capacity (M2 and M4), in the column through the keep-out that run flow-run9
describes. Detailed routing on 8 threads ended with no violation, and no
antenna violation was found. Filler cells fill every row. The GDS was merged
with the banks as black boxes (``GDS_ALLOW_EMPTY = fake.*``).

The project's shift check (``python3 scripts/scan_shift.py`` on
``6_final.v``) traced the nine chains through the new buffers and shifted a
pattern through each of them::

  scan shift: PASS on build/flow/run12/results/asap7/ren/base/6_final.v, 9 chains, 6040 flops

Open
----

* Four gcell edges of the global route are one track over.
* The bank lead is 22.2 ps at the fast corner.
* No metal fill was added, since the platform has no fill rules.
