Layout run flow-run16
=====================

This is the layout that went to the last whole sign-off (run signoff-full).
It is run flow-run14 with a denser M8 mesh, which closes the static drop at
the banks. The netlist is the synthesis of commit edd005a at NUM_CKPT = 3, the
commands were those of run flow-run14, and the stages ran in
``build/flow/run16``. Run flow-run15 had the same grid with another M8 offset
and stopped in placement.

Cause
-----

The sign-off of run flow-run14 failed only on the drop at the east banks::

  fail drop/VDD: 7.7387 % (at most 3), 54.2 mV at u_log.g_bank[5].u_bank.u_ram (158.96, 61.584)
  fail drop/VSS: 7.1243 % (at most 3), 49.9 mV at u_log.g_bank[3].u_bank.u_ram (158.96, 42)

Sign-off counts 6.2 mW for each bank, where the floorplan assumed 1.5 mW.
The grid was analysed with the flow's own drop analysis (``analyze_power_grid``
in the router) on ``6_final.odb`` of run flow-run14, after removing the grid
and inserting it again from a trial copy of ``flow/pdn.tcl``. The banks were
given 6.2 mW each and the other cells 12.2 mW spread evenly, M8 and M9 were
given the kit's 0.401 ohm per square, and the net was fed over its M9 pins.
Both rails came out within 0.2% of sign-off (7.82% and 7.29%).

The current did not crowd into the banks' M4 stripes. With the banks alone
drawing power, and the database's 0.336 ohm per square on M8, each bank took
its current through 55 V4 vias a rail, at 0.09 to 0.25 mA each (about 1 mV a
via), and no M4 piece carried more than 0.09 mA. Halving the pitch of the M5
straps over the banks (1.2 to 0.6 um) took the worst drop only from 7.05% to
6.79%, and halving that of the M6 straps across them to 6.78%. The drop lay
above M6 instead:

* With M8 pairs every 21.6 um, at most one VDD strap of M8 crosses a bank
  (none crosses ``g_bank[5]``). The M9 strap nearest the east column lies at
  x = 143.2 um, and the M8 strap at y = 50.76 um carried 10.0 mA over 14.9 um
  from there to the M7 pair over the column (x = 158.0 um). At 1.6 um of
  width that is 3.1 ohm, or 31 mV of the 49 mV that the banks alone gave.
* From the M8 straps above and below, the M7 pair over the column carried
  4.3 to 4.6 mA for up to 10 um along the bank.

The west banks are only 7 um from their M9 strap, which is why they were
better (25 to 37 mV).

Fix
---

``flow/pdn.tcl`` now lays the M8 pairs of the core grid every 5.4 um instead
of every 21.6 um, so that three to four VDD and VSS pairs of M8 cross each
bank. M8 carries no signals, and the new V7 vias land on the existing M7
straps, none of them in the keep-out. The M6 to M7 vias of the bank grid now
take the cut pitch of {0.34 0.08}, which is known to keep the kit's V6
spacing. The M5 and M6 straps of the bank grid are as in run flow-run14,
which keeps the same M5 tracks free over the banks and the channel in front
of their pins.

Trial grids on the layout of run flow-run14, analysed as above:

=============================================  ===========  ===========
grid                                           VDD drop     VSS drop
=============================================  ===========  ===========
run flow-run14                                 7.82%        7.29%
M8 every 10.8 um                               3.70%        3.39%
M8 every 7.2 um                                2.51%        2.29%
M8 every 7.2 um, bank M5 every 0.6 um          2.37%        2.16%
M8 every 7.2 um, bank M6 every 1.2 um          2.34%        2.18%
M8 every 7.2 um, column M7 straps 1.088 um     2.30%        2.08%
M8 every 5.4 um                                2.01%        1.79%
M8 every 5.4 um, V6 cut pitch {0.34 0.08}      2.21%        1.97%
=============================================  ===========  ===========

Every row but the last keeps the V6 cut pitch of run flow-run14. The offset of the M8 pairs was moved from 1.35 to 2.7 um after
run flow-run15 stopped in placement. It leaves the drop at 2.20% and 1.97%.
At 7.2 um with the new cut pitch, which kept the placement of run flow-run14,
the drop was 2.71% and 2.47%, too close to the limit.

Figures by stage
----------------

Timed as in run flow-run9. The clock tree row gives the repair after the tree
(setup repair, then hold repair), as the router's log reports it.

==============  ========  ======  ========  ==========  ===========  ================
stage           WNS/ps    TNS/ps  hold/ps   area/um2    overflow     DRC
==============  ========  ======  ========  ==========  ===========  ================
placement       +6.8      0       -10.2     8,520       --           --
clock tree      +22.7     0       +20.0     --          --           --
global route    +18.0     0       +20.1     8,944       5 edges      --
final           +27.8     0       +10.8     8,944       --           0 violations
==============  ========  ======  ========  ==========  ===========  ================

The hold repair after the tree inserted 3,386 buffers (3,565 in run
flow-run14).
The global route ended with 6 tracks over on 5 gcell edges, and detailed
routing on 8 threads ended with no violation.
``flow/check_targets.py`` passed all 20 targets on ``3_3_place_gp.def``, and
the shift check passed on ``6_final.v``::

  scan shift: PASS on build/flow/run16/results/asap7/ren/base/6_final.v, 9 chains, 6040 flops

``build/flow/ren_final.def`` and ``build/flow/ren.gds`` were written from
this run.

Before and after
----------------

=================================  ===============  ===============
figure                             flow-run14       flow-run16
=================================  ===============  ===============
drop on VDD, flow's analysis       7.82%            2.20%
drop on VSS, flow's analysis       7.29%            1.97%
drop on VDD, sign-off              7.74% (54.2 mV)  2.27% (15.9 mV)
drop on VSS, sign-off              7.12% (49.9 mV)  2.04% (14.3 mV)
final setup slack                  +29.5 ps         +27.8 ps
final hold slack                   +15.5 ps         +10.8 ps
global route overflow              5 edges          5 edges
DRC                                0                0
sign-off setup slack, SS           +38.7 ps         +40.9 ps
sign-off hold slack, FF            +15.3 ps         +12.6 ps
=================================  ===============  ===============

The whole sign-off on this layout (run signoff-full) passed both drops::

  pass drop/VDD: 2.2707 % (at most 3), 15.9 mV at u_log.g_bank[3].u_bank.u_ram (158.96, 42.768)
  pass drop/VSS: 2.0393 % (at most 3), 14.3 mV at u_log.g_bank[5].u_bank.u_ram (158.96, 60.816)

Its verdict was still FAIL, because the two rows of the drop in
``signoff/pending`` had nothing left under them. They were taken out after
the run, and the ir check alone then passed (``--only ir``). Every other
check passed.

Open
----

* ``flow/layer_rc.tcl`` uses ``set_layer_rc``, which in the router also
  rescales the sheet resistance that the drop analysis reads (M1 from 1.27 to
  1.27e-9 ohm per square), so an analysis after it reads almost no drop. The
  analysis above leaves it out and keeps the database's resistances. The drop
  in the flow's own final report (about 170 mV at the slow corner) was not
  looked into.
* The pitch and offset of M8 were picked in part so that the placement passes
  the scan-enable check of ``flow/scan_stitch.tcl`` (run flow-run15).
* The final hold slack is 4.7 ps lower than in run flow-run14, and the
  sign-off hold slack at FF 2.7 ps lower.
* The DRC deck's markers of rules that stock blocks also break, which
  sign-off does not judge, rose from 18,414 to 26,476. Most of the rise is in
  V7.M8.AUX.2 (1,984 to 8,637), at the new vias between M7 and M8. They were
  not examined further, and the deck ran on 38 of the die's 187 windows.
