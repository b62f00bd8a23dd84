Layout run flow-run18 and sign-off run signoff-a0-final
=======================================================

This is the layout of revision A0 at the netlist freeze. It was built by
``make signoff-a0 SIGNOFF_FLAGS=--record`` in a clean clone of commit 12c9aa1
with an empty build folder and an empty environment: synthesis of the RTL of
commit 5442127, the flow to GDS with the frozen outline, the region borders
clear of the keep-out and the thinner M7 to M8 arrays, the whole sign-off,
and the project's own checks. The run wrote ``runs/signoff.csv``.

The verdict and the own checks::

  SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan shift: PASS on build/flow/results/asap7/ren/base/6_final.v, 9 chains, 6037 flops
  targets: 23 passed, 0 failed          (3_3_place_gp.def and 6_final.def)
  xprop: PASS on RTL, 9 runs
  xprop: PASS on build/synth/ren.v, 9 runs

=============================  ============================================
figure                         value
=============================  ============================================
cells                          50,497 synthesized (50,274 logic, 6,043
                               registers), 65,085 placed
setup slack                    +43.0 ps at SS (func), +666 ps in shift
hold slack                     +11.1 ps at FF, +34.8 ps at SS
clock                          latency 285 ps at SS, skew 38.7 ps, port
                               skew 24.7 ps (limit 58.8 ps), slew 27.8 ps
static drop                    2.54% VDD (17.8 mV), 2.36% VSS (16.5 mV)
power                          62.2 mW on the workload, 49.8 mW of it in
                               the banks
die, core                      17,108.8 um2, 159.84 x 99.90 um core,
                               56.3% of the core with the banks
wire                           735,000 um, 814,767 vias
global route                   1 gcell edge one track over
detailed route                 0 violations
DRC                            0; 18,336 markers of rules that stock
                               blocks break (742 of V7.M8.AUX.2)
coverage, mutants              99.7% lines, 99.0% branches; 96.7% and 95.0%
=============================  ============================================

Before and after
----------------

=================================  ===============  ===============
figure                             flow-run16       flow-run18
=================================  ===============  ===============
sign-off setup slack, SS           +40.9 ps         +43.0 ps
sign-off hold slack, FF            +12.6 ps         +11.1 ps
drop on VDD                        2.27%            2.54%
global route overflow              5 edges          1 edge
stock-class DRC markers            26,476           18,336
V7.M8.AUX.2 markers                8,637            742
four-state reset on the netlist    fail             pass
keep-out blockage in final DEF     missing          present
=================================  ===============  ===============

Open
----

* Global route leaves one gcell edge one track over at the keep-out's west
  side before detailed routing, which ends clean. Three changes were tried
  (run flow-gr-drc): the region border moved clear of the box (kept, 5 edges
  to 1), a low-density ring around the box (13 edges) and more capacity held
  back around it (25 and 34 edges).
* The drop rose by 0.27% with the thinner via arrays and keeps 0.46% of
  margin to the limit.
