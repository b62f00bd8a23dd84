Layout run flow-run17
=====================

This is the first layout of revision A0 with the frozen outline and the
parked-flag fix. The netlist was synthesized from commit 5442127 (50,497
cells, 6,043 registers), and the flow scripts were those of commit 4b78348.
The stages ran in ``build/a0`` from the working tree, and the whole sign-off
ran on the result as run signoff-a0try, with a copy of ``signoff/ren.toml``
whose files name that folder.

Cause
-----

Three faults of run flow-run16 were mended together. The outline was computed
from each netlist, so the netlist of the parked-flag fix would have moved the
die. The finish stage deleted the keep-out's routing blockage before it wrote
the final DEF. The scan stitcher took inverters by name, so a clock inverter
that the timing repair picked on the scan-enable tree counted as a load and
stopped run flow-run15.

Fix
---

The die, core, keep-out box and bank columns are settings of the flow, the
final DEF gets the M1 to M4 blockage back in a hook of the finish stage, and
the stitcher reads each cell's function from Liberty. The outline came out as
frozen::

  PASS frozen die: 0.000 0.000 164.160 104.220 um
  targets: 23 passed, 0 failed          (3_3_place_gp.def and 6_final.def)
  scan shift: PASS on .../6_final.v, 9 chains, 6037 flops

=================================  ===============  ===============
figure                             flow-run16       flow-run17
=================================  ===============  ===============
cells (synthesis)                  50,798           50,497
final setup slack (flow)           +27.8 ps         +38.7 ps
final hold slack (flow)            +10.8 ps         +11.1 ps
global route overflow              5 edges          1 edge, 1 track
DRC                                0                0
sign-off setup slack, SS           +40.9 ps         +53.6 ps
sign-off hold slack, FF            +12.6 ps         +11.9 ps
sign-off drop, VDD                 2.27%            2.27%
power                              61.8 mW          62.2 mW
stock-class DRC markers            26,476           27,471
=================================  ===============  ===============

Sign-off
--------

Run signoff-a0try passed 28 checks and failed only record, because the
figures moved by more than 2% from those of runs/signoff.csv, which the run
on flow-run16 wrote::

  SIGNOFF FAIL ren (not signed off): 28 passed; failed: record

Crossings passed with the parked flag's asynchronous clear under its own
entry, and the four-state reset simulation passed on the netlist (9 runs).

Open
----

* Global route still left one gcell edge one track over, at (69.0, 88.9 um),
  before a clean detailed route.
