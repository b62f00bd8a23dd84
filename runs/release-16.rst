Release 1.6 (runs clean-16-2, release-a0-16-2, release-b0-16-2, release-g1000-16-2, release-a1-16-2, release-compact-16-2, release-c0-16-2 and handoff-c0-16-2; first attempt clean-16 with its reruns and release runs)
========================================================================================================================================================================================================================

Run clean-16-2
--------------

Run clean-16-2 is release 1.6: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 2db3d11 (code of commit 41800a0, records after it)
into an empty build folder, in a folder beside the project (so the sign-off's
lock check compared the locked files and passed), with no commit made to that
checkout while it ran and nothing else run beside it. It built every layout
(A0, B0's two ECO stages, the grade's base with spares, A1's metal-only
stage, the compact derivative and revision C0) with the four parts side by
side and one sign-off run at a time. It started at 07:46:59 UTC and took
8,435 s; the most memory in use was 24.6 GB of 47 GB.

=========  ==========================================================================================
part       verdict of ``make signoff`` (clean-16-2) and exit of the part
=========  ==========================================================================================
A0         SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; exit 0
B0         SIGNOFF PASS ren_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; exit 0
grade      SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; exit 0
A1         SIGNOFF OPEN ren_1000_a1 (not signed off): 28 passed; open: goals; not applicable: antenna,
           rebuilt, levels, faults, record; exit 2
compact    SIGNOFF PASS ren_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; exit 0
C0         SIGNOFF PASS ren_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; exit 0
=========  ==========================================================================================

``make signoff`` ended with exit 2, on A1's part alone, as in release 1.5:
A1's sign-off is OPEN on its listed goal (``a1_nets_rerouted``), and its own
check that the proof of the spliced netlist rejects rule 8 with a threshold
one off ended INCONCLUSIVE at the end of its budget (row ``a1_splice_mutant``
of ``tb/pending``); its other proofs and checks passed, and the three
bounded proofs of rule 8's threshold mutants failed as they must. ``--record``
left ``runs/signoff.csv`` unchanged: every row it wrote equals the one
already there.

Own checks. A0, B0, the grade, the derivative and C0 passed theirs: four-state
reset and scan shift through every chain on the layout's netlist, the target
check on the placed and final DEF, B0's ECO checks, and C0's proofs of its
synthesized and final netlists against C0's sources (EQUIVALENT) with its
target check 29 of 29 (spare count, spare reach 20.2 um, fire entry kept and
tie-held).

Final DEFs. All six final DEFs are byte-identical to those of the first
attempt (clean-16), so A0's, B0's, the grade's, A1's and the derivative's
equal release 1.5's, and C0's equals run c0-flow-7's; every figure in the
sign-off reports of A0, the grade, the derivative and C0 equals clean-16's
but the bench's run time.

In the same checkout after ``make signoff``:

* ``make placed-drop-c0``: 2.72% VDD, 2.47% VSS at 61.5 mW on the tree's
  database.
* ``make placed-paths-c0`` and ``make -j 3 handoff-c0`` (run handoff-c0-16-2):
  LEF readback passed, and the Liberty readback compared 1,476 port figures
  at each of SS, TT and FF with none beyond 5 ps (largest 4.4 ps,
  ``ahb_hresp`` hold at SS).

Release runs
~~~~~~~~~~~~

``signoff run signoff/NAME.toml -j 7 --release`` on those layouts, each in a
folder of its own, after ``make signoff`` had ended, two at a time:

====================  ==========================================================================
run                   verdict
====================  ==========================================================================
release-a0-16-2       SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-b0-16-2       SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
release-g1000-16-2    SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-a1-16-2       SIGNOFF FAIL ren_1000_a1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
release-compact-16-2  SIGNOFF PASS ren_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-c0-16-2       SIGNOFF PASS ren_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
====================  ==========================================================================

Each took 21 to 30 minutes; the two side by side used at most 37.5 GB. A1
fails on its listed goal alone (``a1_nets_rerouted``: the release bars allow
nothing open). Every figure in the six release reports equals that of the
first attempt's release runs but the bench's run time.

CI of the release
~~~~~~~~~~~~~~~~~

``.ci/run`` with an empty environment and HOME on a clean clone of commit
e0cfc46, the release record (run ci16-4), nothing else running: 22 passed,
0 failed, in 18 min 14 s against the 20 minutes allowed. The longest step is
A0's bench with coverage and mutants, 734 s (610 s in ci16-2), which runs
beside the placement and early sign-off steps; C0's took 316 s (bench),
121 s (placement), 247 s (early sign-off), 27 s (targets) and 26 s (placed
proof). Run ci16-3 on commit 2db3d11 had taken about 13.5 minutes with the
same steps, so the time varies by some four minutes from run to run.

First attempt: run clean-16
---------------------------

Run clean-16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 6a1227b into an empty build folder, in a folder beside the project
(so the sign-off's lock check compared the locked files and passed), with no
commit made to that checkout while it ran. ``make signoff`` built every
layout (A0, B0's two ECO stages, the grade's base with spares, A1's
metal-only stage, the compact derivative and revision C0) with the four parts
side by side and one sign-off run at a time. It started at 03:53:00 UTC.

Two parts did not end as they should:

* C0's sign-off found no bench: ``make signoff-c0`` did not make C0's patched
  bench copy (``build/c0/src/tb``), which the earlier runs had left in the
  working build folder, so design, bench, coverage, mutants, gatesim, power,
  ir and goals failed on the missing file; its routing check also ended with
  the kernel ending the router for lack of memory. Commit 41800a0 makes the
  copy a prerequisite of ``make signoff-c0``. In the same checkout, after
  ``make c0-source``, ``make signoff-c0 SIGNOFF_FLAGS=--record`` was run again
  (run clean-16-c0) on the same layout, which was not rebuilt.
* B0's and A1's sign-off runs were ended by the kernel for lack of memory,
  with C0's checks, the release runs of finished configurations and A1's
  proofs running beside them (four parts where release 1.5 had three). B0's
  was run again in the same checkout, once C0's rerun had ended (run
  clean-16-b0). A1's own checks had ended; its sign-off is its release run
  alone (release-a1-16), for lack of time in the session.

So release 1.6 is not one ``make signoff`` for every configuration: A0, the
grade and the derivative come from clean-16 itself, B0 and C0 from reruns of
their ``make signoff-*`` targets in the same checkout on layouts that clean-16
built, and A1 from its release run alone. The release runs of 1.5 had run one
at a time beside ``make signoff``; with a fourth part that was more than the
machine's 47 GB, and the next release should run them after it.

=========  ==========================================================================================
part       verdict of ``make signoff`` (clean-16) or of its rerun in the same checkout
=========  ==========================================================================================
A0         SIGNOFF PASS ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
B0         clean-16: ended by the kernel; clean-16-b0: SIGNOFF PASS ren_b0: 29 passed; not applicable:
           antenna, rebuilt, levels, faults, record
grade      SIGNOFF PASS ren_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
A1         clean-16: ended by the kernel after 6 checks; its own checks ended as in release 1.5;
           not run again, its verdict is that of release-a1-16
compact    SIGNOFF PASS ren_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
C0         clean-16: SIGNOFF FAIL ren_c0 (not signed off): 19 passed; failed: design, bench, coverage,
           mutants, gatesim, routing, power, ir, goals; clean-16-c0: SIGNOFF PASS ren_c0: 28 passed; not
           applicable: frozen, antenna, rebuilt, levels, faults, record
=========  ==========================================================================================

``make signoff`` took 7,451 s and ended with exit 2, on the B0, A1 and C0
parts. ``--record`` added C0's rows to ``runs/signoff.csv`` and left those of
A0, B0, the grade and the derivative unchanged.

Own checks. A0, the grade, the derivative and B0 (in clean-16-b0) passed
theirs: four-state reset and scan shift through every chain on the layout's
netlist, the target check on the placed and final DEF, and B0's ECO checks
(291 cells added by ECO 2, limit 300). A1's part ended with exit 2 on one own
check alone, as in release 1.5: the off-by-one proof of the spliced netlist
ended INCONCLUSIVE at the end of its budget (row ``a1_splice_mutant`` of
``tb/pending``), and its other own checks passed. C0's passed in
clean-16-c0: four-state reset (9 runs), scan shift (9 chains, 6,113 flops),
the target check (29 of 29 on the placed and on the final DEF) and the proofs
of the synthesized and final netlists (EQUIVALENT).

Final DEFs. A0's, B0's, the grade's, A1's and the derivative's final DEFs are
equal, byte for byte apart from the header, to those of release 1.5 (run
clean-15), and C0's to that of run c0-flow-7.

Release runs of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml -j 8 --release`` on those layouts, each in a
folder of its own, once its sign-off had ended:

==================  ==========================================================================
run                 verdict
==================  ==========================================================================
release-a0-16       SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-b0-16       SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
release-g1000-16    SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-a1-16       SIGNOFF FAIL ren_1000_a1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
release-compact-16  SIGNOFF PASS ren_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-c0-16       SIGNOFF PASS ren_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
==================  ==========================================================================

Revision C0 in the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of clean-16-c0 at SS unless named: setup +55.7 ps (free list),
+262.4 ps at FF; hold +26.9 ps, +13.7 ps at FF; shift setup +779.7 ps; drop
2.54% VDD and 2.37% VSS at 62.41 mW; 50,213 cells of synthesis, 49,977 logic
cells and 612 spares in 30 clusters; utilization 45.77% at the floorplan,
53.64% placed and 56.29% final; die 17,108.8 um2; 720 mm of wire; 0 DRC
violations and 17,931 markers of the classes that stock blocks break too.
Global route of the same layout (run c0-flow-7) leaves three edges one track
over at the keep-out's corners. In the same checkout after ``make signoff``:

* ``make placed-drop-c0``: 2.72% VDD, 2.47% VSS at 61.5 mW on the tree's
  database.
* ``make placed-paths-c0`` and ``make handoff-c0`` (run handoff-c0-16): LEF
  readback passed, and the Liberty readback compared 1,476 port figures at
  each of SS, TT and FF with none beyond 5 ps (largest 4.4 ps, ``ahb_hresp``
  hold at SS).

CI
--

``.ci/run`` with an empty environment and HOME on a clean clone of commit
41800a0 (run ci16-2): 22 passed, 0 failed, in about 17.5 minutes with B0's
release run beside it. C0's steps took 247 s (bench), 133 s (placement),
194 s (early sign-off), 17 s (targets) and 18 s (placed proof); the longest
step is still A0's bench with coverage and mutants, 610 s. Run ci16-1 on
commit dfe71da had failed C0's target step (``runs/c0.rst``).

