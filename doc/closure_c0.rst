Closure of revision C0
======================

Revision C0 ``ren_c0`` is revision B0's function with the zero idiom on every
marked op, synthesized from its own sources (A0's RTL with B0's reserve patch
and ``c0/zero.patch``, three checkpoints) and placed and routed anew in A0's
outline, regions, pins, bank columns and grid, with spare cells and a
fire-decision entry for later metal-only fixes. Its settings are in ``c0/``,
its floorplan in the Argali-REN floorplan and budgets, section Revision C0,
and its runs in ``runs/c0.rst``.

Closure
-------

Synthesis gave 50,213 cells against A0's 50,497 (run c0-synth-1), and the
synthesized, placed and final netlists are each proved equal to C0's sources.
The zero mark is a register bit beside each pick position, so the change
adds no gate to the pick loop: before routing it read +54.0 ps at SS (``make
placed-paths-c0`` on run c0-flow-7's tree database, wires estimated from the
placement, with scan flops, clock gates, the 5% derate and the uncertainty),
and +67.7 ps at sign-off, against A0's +43.0 ps. Four things were changed by runs, each recorded in
``runs/c0.rst``:

1. The spare clusters' queries take the escaped brackets of generated names
   (c0-flow-1).
2. The map halves' clusters stand at the drivers of the rename register's tag
   bits, which are the forcing gates, not at the register beside the banks
   (c0-flow-4).
3. The rows beside the keep-out stay empty over its span, where the rail
   stops at the box: the drop analysis of the tree's database found 16 cells
   cut off from VSS there (c0-drop-1).
4. C0's clusters come after the grid, since CI found a port buffer at the
   east edge 24.7 um from a spare when the hi map's cluster took a grid
   node's place (ci16-1, c0-flow-7).

No ECO stage was needed: sign-off found no violation to fix.

Sign-off
--------

Run signoff-c0-4 (``make signoff-c0`` on commit 6a1227b's code, layout of run
c0-flow-7) passed every check but record, which has no row for C0 until a run
with ``--record`` writes it. In release 1.6 (run clean-16-2, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 2db3d11), C0's part
ended::

  SIGNOFF PASS ren_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: four-state reset (9 runs) and scan shift through all
nine chains (6,113 flops) on the final netlist, the target check on the
placed and final DEF (29 passed each), and the proofs of the synthesized and
final netlists against C0's sources (EQUIVALENT). The release run is in
``runs/release-16.rst``. The figures below are those of clean-16-2, equal to
those of signoff-c0-4 and of the first attempt's rerun clean-16-c0, on a final
DEF equal to c0-flow-7's.

==============================  =========================  ==================  ==================
figure                          ren_c0 (clean-16-2)        B0 (clean-15)       A0 (clean-15)
==============================  =========================  ==================  ==================
setup at SS                     +55.7 ps (free list)       +30.3 ps            +43.0 ps
setup at FF                     +262.4 ps                  --                  +287.1 ps
hold at SS                      +26.9 ps                   +34.8 ps            +34.8 ps
hold at FF                      +13.7 ps                   +9.3 ps             +11.1 ps
scan shift at SS                setup +779.7 ps            +666 ps             +666 ps
global route overflow           3 edges, 1 track each,     A0's                1 edge, 1 track
                                at the keep-out's corners
static drop, sign-off           2.54% VDD, 2.37% VSS       2.54%, 2.36%        2.54%, 2.36%
drop before routing             2.72% VDD, 2.47% VSS       --                  --
                                at 61.5 mW (c0-drop-3)
power on the workload           62.41 mW                   62.5 mW             62.2 mW
port skew at SS (clk)           15.0 ps                    25.3 ps             24.7 ps
cells of synthesis              50,213                     50,675              50,497
logic cells (sign-off)          49,977                     50,397              50,274
spare cells                     612 in 30 clusters         --                  --
fire entry                      AND2 and tie-high, 2       --                  --
utilization                     45.77% at the floorplan,   as A0               45.9%, 53.34%,
                                53.64% placed, 56.29%                          56.29%
                                final
die                             17,108.8 um2               17,108.8 um2        17,108.8 um2
wire                            720 mm                     --                  735 mm
SLVT share                      9.0% of 65,087             9.1%                9.1%
DRC markers                     17,931, no failing class   --                  18,336
coverage, mutants               99.7% / 99.4%; 96.7%,      99.7% / 99.4%       99.7% / 99.0%
                                control 95.0%
throughput, latency             8.0, 4 cycles (also at 0   8.0, 4              8.0, 4
                                and 50% marked)
==============================  =========================  ==================  ==================

Paths by class
--------------

``make VARIANT=c0 paths`` on the sign-off's extracted layout at SS, and
``make placed-paths-c0`` on the tree's database before routing, beside A0's
sign-off figures of run clean-12:

================  =========  ============  ==========  =========
class             A0 setup   C0 placed     C0 setup    C0 hold
================  =========  ============  ==========  =========
pick loop         +43.0 ps   +54.0 ps      +67.7 ps    +47.5 ps
free list         +43.7 ps   +33.8 ps      +55.7 ps    +39.6 ps
rule 8            --         +109.2 ps     +133.2 ps   +52.2 ps
fire entry        --         +134.4 ps     +165.2 ps   +248.2 ps
map loop          +128.6 ps  +99.1 ps      +120.2 ps   +47.7 ps
ROB inputs        +123.8 ps  +60.8 ps      +61.8 ps    +71.7 ps
credit inputs     +80.0 ps   +69.4 ps      +80.5 ps    +92.7 ps
decode inputs     +115.8 ps  +76.1 ps      +89.8 ps    +69.0 ps
bank write        +90.2 ps   +73.7 ps      +95.9 ps    +122.5 ps
dispatch outputs  +185.4 ps  +209.0 ps     +243.0 ps   +113.4 ps
decode outputs    +343.4 ps  +379.6 ps     +410.4 ps   +152.9 ps
bank read         +657.5 ps  +616.1 ps     +557.7 ps   +105.8 ps
================  =========  ============  ==========  =========

Rule 8 is the paths from the free count register, and the fire entry those
through the entry gate's input from the hold register; both have more than
100 ps of margin, which a later rule may spend. The map loop, where the zero
tag is forced, keeps +120.2 ps.

Layout
------

.. image:: images/c0-flow-7-layout.png
   :width: 360
   :alt: final layout of revision C0, run c0-flow-7, cells shaded by unit

The picture is the final layout of run c0-flow-7 (``make picture
PICTURE_DEF=build/c0/flow/results/asap7/ren/base/6_final.def
PICTURE_RUN=c0-flow-7``), shaded with A0's colour key (Closure of revision
A0, section Layout).

.. image:: images/c0-flow-7-spares-layout.png
   :width: 360
   :alt: the spare cells and banks of revision C0, run c0-flow-7

The spare cells alone (``PICTURE_ONLY='spare_*'``): the three fire clusters,
the four crack clusters along the north band, the map halves' clusters west
and east, the commit and AHB-Lite clusters and the grid.

Hand-off
--------

``make handoff-c0`` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC from C0's layout and A0's constraint files, and reads them back. On
the release layout (runs handoff-c0-16 and handoff-c0-16-2) the LEF readback
passed and all 1,476 port figures agreed with the flat block within
5 ps at SS, TT and FF (largest 4.4 ps, ``ahb_hresp`` hold at SS); on run
c0-flow-4's layout (run handoff-c0-2) the largest difference was 0.8 ps.

Open
----

* Global route leaves three gcell edges one track over, each at a corner of
  the keep-out, with free tracks, and detailed routing ends with 0
  violations; the plan asked for none before detailed routing. Two layouts of
  the same code without the empty rows beside the keep-out ended with none
  (c0-flow-4) and with one (c0-flow-6), so the count follows small changes of
  placement.
* The spare sets beside the crack logic and the forcing hold no flop, so a
  fix there that needs a register takes one from a grid or fire cluster.
* A0's final layout has 4 logic cells, and C0's without the empty rows had 12,
  in the row strips beside the keep-out where the flow cuts the rail; the
  sign-off's grid check and LVS pass on those layouts, while the drop analysis
  of the tree's database finds such cells cut off. A0 and B0 are released as
  they are.
* The bank view has one typical corner, so paths through the banks are
  estimates in sign-off.
