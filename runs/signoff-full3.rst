Whole sign-off run signoff-full3
================================

This run signed off revision A0 on the layout of run flow-run16, built from
the flow scripts of commit 2c3c937 and the netlist synthesized from commit
edd005a at NUM_CKPT = 3. It ran as
``signoff run signoff/ren.toml -j 8 --record --out build/signoff/full3``
after the two rows of the drop had left ``signoff/pending``, and wrote
``runs/signoff.csv`` with its figures. The verdict::

  SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ========================================================
figure                   value
=======================  ========================================================
setup slack              +40.9 ps at SS (func), ``u_free`` refill
hold slack               +12.6 ps at FF, +22.0 ps at SS
clock skew               26.4 ps, port skew 14.9 ps (limit 58.8 ps)
clock latency            279 ps at SS, clock slew 30.0 ps
power                    61.8 mW at TT on the workload, 49.7 mW of it in the banks
IR drop                  2.27% on VDD (15.9 mV), 2.04% on VSS (14.3 mV)
coverage                 99.4% of lines, 98.7% of branches
mutants                  96.7%, control 95.0%
DRC                      0 violations; 26,476 markers of rules that stock blocks break
cells                    65,009 placed, 8,074 um2, banks 817 um2, 56.0% of the core
wire                     716,843 um, 821,124 vias, no router violation
=======================  ========================================================

Every check passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. Antenna is not applicable on this kit, and record had
no earlier figures to compare with, since the run wrote them.

Open after this run
-------------------

* The project's four-state reset simulation failed on the synthesized
  netlist (the AHB-Lite parked flag had no reset). Sign-off does not run it.
* The markers of rules that stock blocks also break rose from 18,414 to
  26,476 with the denser M8, most of them in V7.M8.AUX.2 (1,984 to 8,637) at
  the new vias between M7 and M8. Sign-off does not judge them.
* The final DEF kept no routing blockage over the keep-out.
