Release 1.5 (runs clean-15, release-a0-15, release-b0-15, release-g1000-15, release-a1-15, release-compact-15 and handoff-compact-15)
=====================================================================================================================================

Run clean-15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 4c04cf1 into an empty build folder, in a folder beside the project
(so the sign-off's lock check compared the locked files and passed), with no
commit made to that checkout while it ran. ``make signoff`` built every
layout (A0, B0's two ECO stages, the grade's base with spares, A1's
metal-only stage and the compact derivative) with the three parts side by
side and one sign-off run at a time. It started at 22:25:41 UTC.

A first attempt, run clean-15a on commit e838a27, ran the three parts'
sign-offs at once at ``-j 5``; with A0's and the derivative's, the grade's
sign-off took 6.7 GB more than the machine had left (47 GB in all), and the
kernel ended it. Commit 4c04cf1 puts each sign-off run under a lock.

=========  ==========================================================================================
part       verdict of ``make signoff`` (clean-15)
=========  ==========================================================================================
A0         SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
B0         SIGNOFF PASS ren_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
grade      SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
A1         SIGNOFF OPEN ren_1000_a1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
compact    SIGNOFF PASS ren_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
=========  ==========================================================================================

The final DEFs of A0 and of the grade's base are equal, byte for byte apart
from the header, to those of run clean-14, and the derivative's to that of
run compact-flow-5. ``--record`` left the rows of A0, B0 and the grade in
``runs/signoff.csv`` unchanged and added the derivative's; A1's rows came out unchanged too. The final DEFs
of B0 and A1 are also equal to those of clean-14. ``make signoff`` took
9,151 s and ended with exit 2, on A1's part alone, as in release 1.4.

Own checks. A0, B0, the grade and the derivative passed theirs: four-state
reset and scan shift through every chain on the layout's netlist, the target
check on the placed and final DEF (the derivative's 24 of 24 each, with the
layout's utilization 63.14% placed and 66.28% final), and B0's ECO checks.
A1's part ended with exit 2 on one own check alone, as in release 1.4: the
four-state reset (9 runs) and the scan shift (9 chains, 6,085 flops) on A1's
netlist, the target check (27 of 27), its proofs before and after routing
(EQUIVALENT), ``make a1-proof`` (rule 8 passes, and its three thresholds one
off fail) and ``make a1-gates-proof`` (its off-by-one gates fail at step 17)
passed, and the off-by-one proof of the spliced netlist ended
INCONCLUSIVE at the end of its budget (row ``a1_splice_mutant`` of
``tb/pending``).

Release runs
------------

``signoff run signoff/NAME.toml -j 8 --release`` on those layouts, each in a
folder of its own, once its part of ``make signoff`` had ended:

==================  ==========================================================================
run                 verdict
==================  ==========================================================================
release-a0-15       SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-b0-15       SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
release-g1000-15    SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-a1-15       SIGNOFF FAIL ren_1000_a1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
release-compact-15  SIGNOFF PASS ren_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
==================  ==========================================================================

Main figures (SS unless named):

===========  ==========  ==========  ==========  ================  ========
config       setup       hold SS     hold FF     drop VDD / VSS    power
===========  ==========  ==========  ==========  ================  ========
A0           +43.0 ps    +34.8 ps    +11.1 ps    2.54% / 2.36%     62.2 mW
B0           +30.3 ps    +34.8 ps    +9.3 ps     2.54% / 2.36%     62.5 mW
grade        +29.6 ps    +35.5 ps    +15.2 ps    2.24% / 2.06%     72.8 mW
A1           +27.8 ps    +35.3 ps    +15.2 ps    2.24% / 2.06%     72.8 mW
compact      +51.2 ps    +34.4 ps    +8.5 ps     1.56% / 1.56%     61.9 mW
===========  ==========  ==========  ==========  ================  ========

Compact derivative
------------------

Die 14,399.4 um2 (goal 14,399 to 14,400 um2), core 13,355 um2; utilization
54.83% at the floorplan on the 55% basis; 50,274 cells; 676 mm of wire.
``make placed-drop-compact`` in the same checkout, on the tree's database
before routing, gave 1.94% on VDD and 1.96% on VSS at 61.2 mW. The global
route of this layout left one gcell edge one track over at the keep-out
(run compact-flow-5), and detailed routing 0 violations.

Views (run handoff-compact-15): ``make handoff-compact`` wrote GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC from the derivative's layout
and read them back. The LEF check passed (785 signal pins, supplies VDD and
VSS, keep-out open on M1 to M4), and the Liberty readback compared 1,476
port figures at each corner with none beyond 5 ps; the largest differences
were 0.9 ps at SS, 0.6 ps at TT and 0.6 ps at FF.

CI (``.ci/run`` with an empty environment and HOME) on a clean clone of
commit 3ee9f8e, whose code is that of 4c04cf1 (later commits change records
and docs alone), ended with 17 passed and 0
failed in 984 s while the release runs were going on beside it.
A second CI run on a clean clone of commit 3ed66dd, the release record,
ended with 17 passed and 0 failed in 765 s.
