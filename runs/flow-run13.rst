Layout run flow-run13
=====================

This layout went to the second whole sign-off (run signoff-full). It is run
flow-run12 with a stronger supply to the banks. The first whole sign-off
(on run flow-run11) found a static drop of 31.1% on VDD and 30.2% on VSS
against the specification's 3%, worst at the east banks::

  fail drop/VDD: 31.135 % (at most 3), 218 mV at u_log.g_bank[5].u_bank.u_ram (158.96, 61.584)
  fail drop/VSS: 30.172 % (at most 3), 211 mV at u_log.g_bank[3].u_bank.u_ram (158.96, 42)

The banks stand outside the outer M7 straps (x = 11.3 and 140.9 um), and M8
ended at x = 11.0 and 143.4 um, so the current of each bank ran along a single
M6 strap of 0.288 um for up to 15 um. ``flow/pdn.tcl`` now adds a pair of M7
straps over each bank column (x = 4.4 and 158.2 um), and M8 reaches over them
(4.1 to 158.4 um). The netlist is the synthesis of commit edd005a at
NUM_CKPT = 3, and the stages ran in ``build/flow/run13``.

Figures by stage
----------------

Timed as in run flow-run9: slow corner, 5% OCV and 35 ps of setup
uncertainty, hold over both corners with 8 ps. Placement with ideal clocks,
the tree with propagated clocks, each with wire estimates, then global route
and the extracted final layout.

==============  ========  ======  ========  ==========  ===========  ================
stage           WNS/ps    TNS/ps  hold/ps   area/um2    overflow     DRC
==============  ========  ======  ========  ==========  ===========  ================
placement       +11.1     0       -10.5     8,525       --           --
clock tree      +29.2     0       +20.0     8,955       --           --
global route    +22.7     0       +20.0     8,988       4 edges      --
final           +40.3     0       +15.9     8,988       --           0 violations
==============  ========  ======  ========  ==========  ===========  ================

The area includes the eight banks.

=================================================  ==========  ========
path                                               placement   final
=================================================  ==========  ========
pick loop, ``u_free.free_vec`` to ``u_free.pick``  +15.4       +40.3
map loop, ``u_free.pick`` to the map entries       +82.9       +160.1
map loop, map entries to ``u_rename.r_*``          +85.0       +99.5
worst path into the map entries                    +63.5       +52.1
=================================================  ==========  ========

The worst path of the placed design was ``u_free.free_vec[161]`` to
``u_free.pick[40]`` (+11.1 ps by the worst end, +15.4 ps on this path). The
final pick loop runs from ``u_free.free_vec[25]`` to ``u_free.pick[29]`` over
46 um, and the worst map path from ``u_log.rd_rec[75]`` to
``g_map[0].u_map.g_entry[14].value[5]`` over 51 um.

Clock tree
----------

From ``flow/clock_report.tcl`` on ``4_cts.odb`` (midway between early and
late arrival, ps)::

  clk     slow    all           5945    271.7    280.7    291.9     20.2
  clk     slow    banks            8    229.2    233.8    237.6      8.4
  clk     slow    ports          758    273.4    281.4    290.9     17.5
  clk     fast    all           5945    149.4    160.0    168.7     19.2
  clk     fast    banks            8    128.5    138.3    147.1     18.6
  clk     fast    ports          758    150.9    162.1    168.7     17.8
  hclk    slow    all            100    118.2    118.8    119.8      1.6
  hclk    fast    all            100     63.3     64.4     65.2      1.9
  corner   launch     bank     lead       hold  endpoint
  slow      280.3    233.8     46.5      102.8  u_log.g_bank[0].u_bank.u_ram/wdata_in[5]
  fast      158.4    138.3     20.1       21.6  u_log.g_bank[7].u_bank.u_ram/wdata_in[13]

By late arrival at SS, as the branch was tuned, the banks lead their 487
launching registers by 50.1 to 58.9 ps. The 139 gated branches sit inside the
20.2 ps of skew of the whole tree at the slow corner. Repair after the tree
inserted 3,638 hold buffers.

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

  scan shift: PASS on results/asap7/ren/base/6_final.v, 9 chains, 6040 flops

Open
----

* Four gcell edges of the global route are one track over.
* The bank lead is 20.1 ps at the fast corner.
* No metal fill was added, since the platform has no fill rules.
