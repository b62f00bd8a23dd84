Closure of revision B0
======================

Revision B0 is revision A0 with the allocation reserve and the zero idiom
(Argali-REN specification, section Revision B0). Its RTL and testbench are
the A0 sources with the patches of ``eco/`` applied in a copy under
``build/b0``. Its layout is made by two ECOs on the A0 database that make
rebuilds at the netlist freeze (commit 12c9aa1), which equals the layout of
run signoff-a0-final. Revision B0 is signed off: run signoff-b0c (``make
signoff-b0 SIGNOFF_FLAGS=--record`` on commit 918fcbf) ended ``SIGNOFF PASS
ren_b0: 29 passed``, and the project's own checks passed on the same
layouts. Run clean-12 (``make gds`` and ``make signoff`` from a clean checkout of
commit 04ec284 into an empty build folder) rebuilt A0 and both ECOs with the
ECO stage that keeps every start cell locked, ended ``SIGNOFF PASS ren_b0: 30
passed`` (the record check holds the figures to those of run signoff-b0c),
and the own checks passed, the reset check now on the ECO netlist too. Its
layout differs from that of run clean-11, because the ECO stage now keeps
every start cell locked through its timing repair (runs/eco-b0.rst, run
eco2-c).
Release 1.2 ships B0 from the layouts of run clean-12 (run release-b0-12). Run
clean-13 (commit f568d93) rebuilt the same layouts byte for byte and ended
``SIGNOFF PASS ren_b0: 30 passed`` with the same figures, and release 1.3
ships B0 from it (run release-b0-13). Its reset check now also sends a marked
last op (run xprop-zero-1).

Method
------

Each ECO is a small combinational gate module in ``eco/gates``, mapped to
cells of the slow-corner libraries on its own and spliced into the start
netlist by the registers, nets and pins that ``eco/eco1.spec`` and
``eco/eco2.spec`` name (``flow/eco/splice.py``). The spliced netlist is
proved equal to the patched sources with the equivalence tool before any
layout work, and the layout stage places the new cells, repairs the nets
that they touch and routes them, with every start cell locked in place.
Gates of the frozen netlist that lose their last load stay in place, so no
start cell is removed. A start cell that moves stops the stage. Neither ECO
adds a flop, so no clock leaf or scan chain changes.

Layout
------

.. image:: images/clean-12-b0-eco-layout.png
   :width: 360
   :alt: the cells that the two B0 ECOs added, alone on the outline of the B0 layout of run clean-12

The picture shows the B0 layout of run clean-12 with only the cells that the
ECOs added, drawn by::

  make picture PICTURE_RUN=clean-12-b0-eco PICTURE_DEF=build/b0/flow/ren_final.def PICTURE_ONLY='eco*'

The 25 cells of the reserve (eco1) are blue and the 290 of the zero idiom
(eco2) salmon. The zero idiom's 291st cell, a tie cell, is not drawn. The banks, the
keep-out and the pins are drawn as in the A0 picture (Closure of revision A0,
section Layout), and every other cell stands where it stands in A0.

ECO cell counts
---------------

=================  =======  =====  =======  =======  =======================
ECO                added    moved  removed  resized  run
=================  =======  =====  =======  =======  =======================
reserve (eco1)     25       0      0        0        eco1-c, clean-12
zero idiom (eco2)  291      0      0        0        eco2-d, clean-12
=================  =======  =====  =======  =======  =======================

The reserve adds 12 gates against the requirements' estimate of about 40
gates and two flops, because rule 8 now reads the ``STATUS`` free count and
the rename register's valid bit, both existing registers. The other 13 cells
are buffers of its timing repair. The zero idiom adds 134 gates against the
estimate of about 80 gates and four flops, and 190 cells with its
inverters. The function that needs the gates is the view of the pick register
that renaming reads: eight positions of eight bits compared with the need,
64 gates, and 64 inverters, because every pick bit reaches renaming in both
polarities. The rest is the tag need without the zero idiom's lanes. The
other 101 cells are buffers of its timing repair, which leaves 9 of the 300
cells that one ECO may add or move. Run eco2-b needed 96, but it let the
repair push a start cell aside, and with every start cell locked the repair
finds other sites (runs/eco-b0.rst, run eco2-c).

The zero idiom covers only the last op of a group. For every op, the
cheapest of three methods counted needs 450 cells before timing repair (run
eco2-trials), so the requirement is missed (design review, finding B9).

What passes
-----------

=============================  ============================================
item                           result
=============================  ============================================
review                         findings B1 to B9 and cases a to e, each
                               with its fix (Argali-REN design review,
                               section Revision B0)
sign-off                       SIGNOFF PASS, 30 passed (run clean-12,
                               commit 04ec284): setup +30.3 ps at SS, hold
                               +9.3 ps at FF, power 62.5 mW, drop 2.54% VDD
                               and 2.36% VSS, 316 ECO cells (goal 600),
                               frozen, equiv, rtl and record passed
release 1.2                    SIGNOFF PASS, 30 passed, with --release
                               (run release-b0-12, on the layouts of run
                               clean-12)
own checks                     four-state reset on the RTL, on the ECO
                               netlist that goes to GDS and on the
                               resynthesized netlist, scan shift through 9
                               chains, target check 23 of 23, each ECO
                               within 300 cells (make checks-b0, run
                               checks-b0-eco)
testbench                      16 runs pass: 8.0 half micro-ops per cycle,
                               latency 4; coverage 99.75% and 99.37%;
                               mutants 96.7% and 95.0%
reserve ECO, before routing    equivalent to the reserve RTL (run eco1-b)
reserve ECO, routed            equivalent; 0 route violations; scan shift
                               through 9 chains; setup +10.3 ps and hold
                               +16.3 ps by the router's own timing (run
                               clean-12)
zero-idiom ECO, before         equivalent to the B0 RTL from the reset of
routing                        both domains (run eco2-a)
zero-idiom ECO, routed         equivalent from the reset; 0 route
                               violations; scan shift through 9 chains;
                               no start cell moved; setup +8.2 ps and hold
                               +17.0 ps by the router's own timing (run
                               clean-12)
=============================  ============================================

Own checks
----------

``make checks-b0`` runs the project's own checks on the B0 layouts. The
reset check starts ``ren`` from an unknown state and must see every control
output known after reset, in a four-state run and in eight runs from random
two-state starts that give the same output signature. It runs on the netlist
of the routed ECO 2 database, which is the netlist that goes to GDS: the
frozen A0 netlist with the ECO gates spliced in, its scan flops, clock tree
buffers and tie cells. The proofs of the ECOs compare two-state values from
reset, so they cannot show an output left unknown. The check also runs on the
netlist resynthesized from the patched sources, which the sign-off compares
with the layout, and on the patched RTL.

The check's own fault ties the reset input of the logic ahead of the
``dsp_valid[0]`` flop to its inactive level in a copy of the ECO netlist, and
the testbench must fail on that copy. Run checks-b0-eco (``make checks-b0`` on
the working tree over commit f4f599c, on the layouts of the build that the
A0 flow rebuilt unchanged in run flow-report-1) gave:

=============================  ================================================
check                          result
=============================  ================================================
reset, RTL                     pass, 9 runs, ``STATUS`` reads 0x179
reset, ECO 2 netlist           pass, 9 runs, no output unknown in any sample,
                               the RTL's signature (08f43b0213bfc4b2) and
                               ``STATUS`` value
reset, ECO 2 netlist with the  fails as it must: input A of ``_051954_`` tied
reset of ``dsp_valid[0]``      to 0, and the four-state run sees ``dec_ready``
tied off                       unknown in 73 samples, ``dsp_valid`` in 71 and
                               ``ahb_hrdata`` in 1; the random starts pass
reset, resynthesized netlist   pass, 9 runs, the same signature
scan shift                     pass, 9 chains, 6,037 flops
target check                   23 of 23 on the B0 final DEF
ECO cell counts                25 and 286, each within 300 (291 for
                               ECO 2 in run clean-12)
ECO proof of the off-by-one    rejected (not equivalent)
gate module
=============================  ================================================

Open
----

* The readback of the Liberty views fails on one figure, as in revision A0
  (``tb/pending``, runs handoff-b0-4 and handoff-joint):
  ``ahb_hreadyout`` hold 16.5 ps pessimistic, where the model writer times
  inputs that carry one signal as switching together. A margin step of the
  view build leaves no figure optimistic, so ``dsp_credit[0..3]`` now agree
  with the flat block.
* The sign-off's rtl check rests 7 of 19,456 compare points, bits of the
  free count, on random cycles. The ECO's own proof from the reset decides
  them.
* The zero idiom is honoured only on the last op of a group, which misses
  the requirements. The cheapest of three methods for every op needs 450
  cells against 300 per ECO (run eco2-trials, design review finding B9, row
  ``zero_idiom`` of ``tb/pending``).
* The reset testbench marks only the last op of its second group as a zero
  idiom (run xprop-zero-1), so the four-state run checks the zero-idiom gates
  for unknowns on that one op's path alone.
