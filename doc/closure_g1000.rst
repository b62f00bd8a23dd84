Closure of the speed grade 1000
===============================

The speed grade 1000 (``ren_1000``) is the function of revision A0 with
``clk`` at 1.0 GHz (1,000 ps at SS), in A0's outline. It is built from the A0
RTL, unchanged, with the constraints and flow settings of ``grade1000/``:
synthesis at 1.0 ns, the A0 flow, and three M7 pairs over each bank column in
place of one. The budgets are derived in the Argali-REN floorplan and budgets,
section Speed grade 1000.

Closure
-------

The trial (run g1000-trial) built the A0 RTL at 1.0 ns with every A0 setting
and the A0 grid. Synthesis estimated the clock as missed by 152 ps on the pick
loop, and timing repair after placement and after the clock tree closed it
with SLVT and sizing. The sign-off's timing checks passed with +27.4 ps of
setup, on a ROB input, and +13.5 ps of hold. The core inputs became the
closest class, because their external delays keep their picoseconds, while
the pick loop and the free list lost only 6 to 10 ps of their A0 slack.

The drop was the limit. At the grade's 73 mW the A0 grid reads 2.99% (run
ir-study), and the worst points are the supply pins of the east banks, 13 to
19 um east of the last VDD strap on M9. M8 cannot widen enough, so the grade
puts three M7 pairs over each bank column (run g1000-1), which reads 2.24%
on VDD and 2.05% on VSS at 72.9 mW, while setup moved by 2.8 ps. The timing
closed on the first layout, so no placement change, useful skew, ECO stage or
RTL change was needed.

Sign-off
--------

Run signoff-g1000a, the first full sign-off, failed on two checks. The sdc
check found the A0 shift constraints' bound of 1,176 ps on the crossings and
resets, against the grade's limit of 1.0 ns on every ``set_max_delay``, and
the record check found no row for the grade in ``runs/signoff.csv``. The
grade now has shift constraints of its own, with the same bounds as its func
constraints, and run signoff-g1000 (``make signoff-1000
SIGNOFF_FLAGS=--record`` on commit 3536dfb) ended::

  SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run clean-13 (``make gds`` and ``make signoff`` from a clean checkout of
commit f568d93 into an empty build folder) rebuilt the same layout and ended
``SIGNOFF PASS ren_1000: 29 passed``, with the record check holding the
figures to those of run signoff-g1000, and release 1.3 ships the grade from
it (run release-g1000-13). The project's own checks passed on both runs:
the four-state reset simulation on the final and the synthesized netlists
(nine runs each), the scan shift through all nine chains, and the target
check on the placed and the final DEF (23 of 23 each), which reports the
utilization in the frozen outline.

=============================  ============================================
figure                         value
=============================  ============================================
setup slack                    +24.6 ps at SS (ROB input)
hold slack                     +12.6 ps at FF, +27.9 ps at SS
static drop                    2.24% VDD, 2.05% VSS
power                          72.9 mW on the workload (banks 58.4 mW)
SLVT share                     16.7% of 67,455 cells
cells                          50,877 synthesized, 67,455 after routing
utilization                    46.03% of the A0 core at the floorplan
die                            17,108.8 um2 (164.16 x 104.22 um)
throughput, latency            8.0 half micro-ops per cycle, 4 cycles
DRC, LVS                       0 violations, pass
=============================  ============================================

Layout
------

.. image:: images/signoff-g1000-layout.png
   :width: 360
   :alt: final layout of the speed grade 1000 of run signoff-g1000, cells shaded by unit

The picture is the final layout of run signoff-g1000, drawn by ``make picture
GRADE=1000 PICTURE_RUN=signoff-g1000`` and shaded by unit as the A0 picture
(Closure of revision A0, section Layout). Its floorplan is A0's, and timing
repair and the clock tree placed its cells anew for 1.0 GHz.

Paths by class
--------------

``make paths GRADE=1000`` on the sign-off's extracted layout at SS:

================  =========  =========  ==================================================
class             setup      hold       worst setup path
================  =========  =========  ==================================================
ROB inputs        +24.6 ps   +46.9 ps   ``rob_ret_valid`` to ``u_commit.retire_idx[6]``
pick loop         +27.8 ps   +44.5 ps   ``u_free.free_vec[10]`` to ``u_free.pick[58]``
credit inputs     +32.1 ps   +48.3 ps   ``dsp_credit[0]`` to ``u_dispatch.credits[3]``
free list         +37.2 ps   +42.5 ps   ``u_free.free_vec[10]`` to ``u_free.free_vec[107]``
decode inputs     +58.6 ps   +27.9 ps   ``dec_valid[2]`` to ``u_decode.dec_ready``
bank write        +59.8 ps   +97.0 ps   ``u_commit.retire_idx[5]`` to bank 1 ``ren_in``
map loop          +84.4 ps   +47.2 ps   ``u_log.rd_rec[146]`` to a map entry of half 1
dispatch outputs  +121.0 ps  +108.4 ps  ``u_dispatch.payload[15]`` to ``dsp_uop[55]``
decode outputs    +214.7 ps  +171.6 ps  ``u_decode.dec_ready`` to ``dec_ready``
bank read         +531.9 ps  +101.0 ps  bank 3 ``rdata_out[6]`` to ``u_log.rd_rec[78]``
================  =========  =========  ==================================================

Base with spare cells
---------------------

From release 1.4 the grade's layout carries 414 spare cells in 24 clusters
and a fire entry, so that revision A1 (Closure of revision A1 of the speed
grade) can be made in metal alone; the plan is in the Argali-REN floorplan
and budgets, section Spare cells and the fire entry. The base is built from
the same RTL and settings with ``flow/spares.tcl`` and ``flow/fire_entry.tcl``
added, and its placed netlist is proved equal to the A0 RTL. Run
signoff-g1000-2 (``runs/signoff-g1000-2.rst``) gave setup +29.6 ps at SS
(pick loop), hold +15.2 ps at FF and +35.5 ps at SS, a drop of 2.24% VDD and
2.06% VSS, 72.8 mW and 67,172 placed cells; every check but record passed,
which failed on four more endpoints under the exceptions (the spare flops)
against release 1.3's row, and the release run records the new row. The
figures in the table above are those of release 1.3's layout without spares.

.. image:: images/signoff-g1000-2-spares-layout.png
   :width: 360
   :alt: the grade's base of run signoff-g1000-2 with its spare cells and banks alone

The picture is the base of run signoff-g1000-2 with the spare cells and the
banks alone (``make picture PICTURE_RUN=signoff-g1000-2-spares
PICTURE_DEF=build/g1000/flow/ren_final.def PICTURE_ONLY='spare_*'``): the
three dense fire clusters right of the keep-out, the commit's two halves,
the AHB-Lite cluster in the north-west corner and the grid of 18 small
clusters.

Hand-off
--------

The views of the grade (``make handoff-g1000``) read back at SS, TT and FF
with all 1,476 port figures within 1.1 ps of the flat block at each corner
and none optimistic, and the LEF readback passed (run handoff-g1000-1). ``ahb_hreadyout``, which fails
the readback of A0 and B0, agrees within 0.2 ps here.

Open
----

* Global route leaves one gcell edge one track over before detailed routing,
  just west of the keep-out at (59.3, 53.6) um (A0's one is at the keep-out
  too), and detailed routing ends with no violation. The base with spares
  leaves three edges one track over on M4 at the keep-out's east edge, the
  tightest area (69.5, 47.9) to (71.8, 50.2) um (run signoff-g1000-2), and
  its detailed routing ends with no violation too.
* The bank view has one typical corner, so paths through the banks are
  estimates in sign-off.
* The two new M7 pairs on each column take about 100 of the 2,497 M7 tracks.
