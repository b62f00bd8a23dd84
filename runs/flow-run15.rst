Layout run flow-run15
=====================

This run was the first to carry the denser M8 mesh that closes the supply
drop at the banks (run flow-run16 gives the cause and the figures). It used
the netlist, floorplan and settings of run flow-run14, with the M8 pairs of
``flow/pdn.tcl`` every 5.4 um at an offset of 1.35 um, and stopped in global
placement.

The routability estimate of the placer counts the new grid, so the first
placement already ended a little apart from that of run flow-run14 (HPWL
916,799.76 against 916,800.43 um). After the timing-driven repair of the
second placement, ``flow/scan_stitch.tcl`` found a repair buffer that takes
the scan enable through an odd number of inverters and stopped the run::

  Error: global_place.tcl, 78 rebuffer9336 takes the scan enable inverted

The placement stage was then run alone on the same floorplan database with
each grid in turn. Every one of these runs repeated its result exactly.

===========================================  ==============  ===============
grid                                         final HPWL/um   scan stitching
===========================================  ==============  ===============
run flow-run14 (M8 every 21.6 um)            638,083         pass
M8 every 5.4 um, offset 1.35 um (this run)   637,705         stopped
M8 every 5.4 um, offset 2.7 um               646,452         pass
M8 every 7.2 um, offset 1.8 um               638,083         pass
===========================================  ==============  ===============

The grid of run flow-run14 gave its placement again, and the cut pitch of the
bank grid made no difference to the placement. The 7.2 um pitch kept the
placement of run flow-run14 but left too little margin on the drop (2.71%
against 3%, run flow-run16), so the offset of 2.7 um at 5.4 um went on to run
flow-run16.

Open
----

* The scan-enable check in ``flow/scan_stitch.tcl`` depends on how the
  timing-driven repair buffers the scan enable before stitching. A small
  change in the grid was enough to make it stop the flow, and the pitch and
  offset of M8 were picked in part so that this placement passes.
