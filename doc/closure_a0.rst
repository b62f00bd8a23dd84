Closure of revision A0
======================

Revision A0 is the rename unit without the ECOs of revision B0. Its RTL is
that of commit 5442127 at ``NUM_CKPT`` = 3, and its netlist and layout are
frozen at commit 12c9aa1 (Argali-REN specification, section Netlist freeze).

Sign-off
--------

Run signoff-a0-final is ``make signoff-a0 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 12c9aa1, with an empty build folder. It synthesized the RTL,
built the layout of run flow-run18 and signed it off::

  SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed in the same run: the scan shift through all
nine chains (6,037 flops), the target check on the placed and the final DEF
(23 of 23 each), and the four-state reset simulation on the RTL and on the
synthesized netlist (nine runs each).

Run clean-11 (``make gds`` and ``make signoff`` into an empty build folder)
rebuilt the same layout and ended ``SIGNOFF PASS ren: 29 passed``, with the
record check, which holds the figures to those of run signoff-a0-final, now
passing, and the own checks passed again. Release 1.0 shipped A0 on run
release-a0. Release 1.1 ships it again beside B0: ``signoff run
signoff/ren.toml --release`` on the layout of run clean-11 ended ``SIGNOFF
PASS ren: 29 passed`` (run release-a0-11).
Run clean-12, on commit 04ec284 with the final report's new drop analysis,
rebuilt the same layout and ended ``SIGNOFF PASS ren: 29 passed`` with the
same figures, and release 1.2 ships A0 again from it (run release-a0-12).
Run clean-13, on commit f568d93 with the speed grade beside A0, rebuilt the
same layout byte for byte and ended ``SIGNOFF PASS ren: 29 passed`` with the
same figures, and release 1.3 ships A0 from it (run release-a0-13). The
project's own checks passed in both runs.

=============================  ============================================
figure                         value
=============================  ============================================
setup slack                    +43.0 ps at SS
hold slack                     +11.1 ps at FF
static drop                    2.54% VDD, 2.36% VSS
power                          62.2 mW on the workload
cells                          50,497 synthesized, 65,085 placed
die                            17,108.8 um2 (164.16 x 104.22 um)
throughput, latency            8.0 half micro-ops per cycle, 4 cycles
coverage, mutants              99.7% and 99.0%; 96.7% and 95.0%
DRC, LVS                       0 violations, pass
=============================  ============================================

Layout
------

.. image:: images/signoff-a0-final-layout.png
   :width: 360
   :alt: final A0 layout of run signoff-a0-final, cells shaded by unit

The picture is the final layout of run signoff-a0-final (``make picture``),
with the cells shaded by unit and no wires, supply grid or fill. Registers
take their unit from their instance name, and every other cell the unit of
most of its loads, or else of most of its drivers. The eight banks are the
hatched dark red boxes on the west and east edges, with their soft placement
blockages beside them. The hatched square left of centre is the keep-out, and
the white combs on the die edges are the pins.

==================  ==============
unit                colour
==================  ==============
``u_map``           orange
``u_rename``        gold
``u_free``          lime green
``u_ckpt``          dark violet
``u_decode``        spring green
``u_csr``           crimson
``u_commit``        cyan
``u_ahb``           sky blue
``u_dispatch``      blue
``u_recover``       yellow-green
``u_log``           orchid
``u_cdc``           magenta
==================  ==============

Changes since the RTL freeze
----------------------------

* The AHB-Lite parked flag is cleared asynchronously by ``hresetn``, so the
  four-state reset simulation passes on the netlist (commit 5442127).
* The outline, keep-out and bank columns are settings of the flow, and the
  target check fails when a layout departs from them.
* The keep-out's routing blockage on M1 to M4 is kept in the final DEF.
* The scan stitcher reads buffers and inverters from Liberty, which makes its
  scan-enable check independent of the cells that timing repair picks.
* Region borders lie 6 um clear of the keep-out (global route overflow from
  5 edges to 1), and the M7 to M8 via arrays have 12 cuts instead of 147
  (V7.M8.AUX.2 markers from 8,637 to 742, drop from 2.27% to 2.54%).

ECO cell counts do not apply to A0.

Open
----

* Global route leaves one gcell edge one track over before detailed routing,
  which ends with no violation.
* The hand-off Liberty views do not agree with the flat timing at the ports
  (runs/handoff.rst), so chip integration must not use them for hold yet.
* The bank view has one typical corner, so paths through the banks are
  estimates in sign-off.
