Release 1.4 (runs clean-14, release-a0-14, release-b0-14, release-g1000-14 and release-a1-14)
=============================================================================================

Run clean-14 is ``make gds`` and then ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit 62bfbca into an empty build folder, with
``env -i`` and an empty HOME, in a folder outside the project's parent (so the
sign-off's lock check had nothing to compare and said so; the release runs
compared it). While it ran, the checkout was brought to commit 1ccb96f and
then 0fd4ea4, whose changes touch A1's files alone (its sign-off
configuration, the pending list's A1 row, A1's make rules and proofs): A0
started on 62bfbca, B0 and the grade on 1ccb96f, and each was built and
signed off with files equal to those of 0fd4ea4.

``make gds`` took 262 s and ``make signoff`` 6,820 s. It ended::

  sign-off and own checks: A0 exit 0, B0 exit 0, grade 1000 exit 0, grade 1000 A1 exit 2

=========  ==========================================================================================
part       verdict
=========  ==========================================================================================
A0         SIGNOFF PASS ren: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
B0         SIGNOFF PASS ren_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
grade      SIGNOFF PASS ren_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
A1         the proof before layout ended INCONCLUSIVE after 1,482 s, and the stage stopped
=========  ==========================================================================================

The record check is not applicable under ``--record``: it writes the figures
(``runs/signoff.csv``, commit 735c671). A0's rows came out unchanged, and
B0's at the figures of releases 1.2 and 1.3 (setup +30.3 ps, hold +9.3 ps at
FF, 316 ECO cells), where the file still held those of run signoff-b0c. The
own checks of A0, B0 and the grade passed. The final DEF of the grade is the
same, byte for byte, as that of run signoff-g1000-2.

The A1 part was then run again with ``make signoff-a1 SIGNOFF_FLAGS=--record``
on the same checkout brought to commit e3e5522, whose proofs from reset are
guided by the stages of the A1 sources' synthesis. The failed proof's log
was still in place and make took it as done (fixed in commit 68d80f3: a
proof of A1 that does not pass now leaves ``run.failed.log``; B0's ECO
proofs from reset keep the older handling, where a failed proof's log would
stand as done on a second make in the same folder), so the layout was
built after it; the guided proof before layout, on the same inputs byte for
byte, passed in 26 s in the working tree (``runs/a1-eco.rst``). The proof
after routing passed guided in 27 s, and the final DEF of A1 is the same,
byte for byte, as that of run a1-eco-1. Sign-off ended::

  SIGNOFF OPEN ren_1000_a1 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

with the goal ``a1_nets_rerouted`` (90 against 54) the one open item, as in
``signoff/pending``, and the frozen check passing. The part took 4,624 s and
ended with exit 2, on one own check alone: the four-state reset (9 runs) and
the scan shift (9 chains, 6,085 flops) on A1's netlist, the target check (26
of 26), ``make a1-proof`` (pass in 323 s; 27 for 28, 19 for 20 behind a fire
and 19 for 20 without fail it) and ``make a1-gates-proof`` (pass in 219 s;
the off-by-one gates fail it) passed, and the off-by-one proof of the
spliced netlist ended INCONCLUSIVE after 1,407 s (row ``a1_splice_mutant``
of ``signoff/pending``). The recipe of commit e3e5522 ended that check with
the proof's own exit; commit 68d80f3 runs it in a subshell and then finds
the failed proof's log, with the same outcome for an undecided proof.

Release runs
------------

Each is ``signoff run signoff/NAME.toml --release`` with ``env -i`` and an
empty HOME, on a checkout of commit 0415189 (A0, B0 and the grade; brought to
68d80f3, whose changes touch A1 alone, while the grade's ran) and 68d80f3
(A1), with clean-14's ``runs/signoff.csv`` and clean-14's build folder linked
in, beside the project's parent so that the lock was compared.

=================  ==========================================================================================
run                verdict
=================  ==========================================================================================
release-a0-14      SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-b0-14      SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
release-g1000-14   SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release-a1-14      SIGNOFF FAIL ren_1000_a1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
=================  ==========================================================================================

A0 and B0 give release 1.3's verdicts and figures: A0 setup +43.0 ps, hold
+11.1 ps, 62.2 mW, 2.54% drop; B0 setup +30.3 ps, hold +9.3 ps, 62.5 mW,
316 ECO cells. The grade's base with spares: setup +29.6 ps, hold +15.2 ps
at FF, 72.8 mW, 2.24% drop. A1: setup +27.8 ps, hold +15.2 ps at FF, 72.8 mW,
2.24% drop, no cell added, removed, resized or moved, 90 nets rerouted.

Under ``--release`` an open item fails, so A1's one open goal fails its
release run; every other check of A1, lock, frozen and record among them,
passed.

Release 1.4 ships A0, B0 and the grade's base as signed off, and A1 as not
signed off, with its open items in ``signoff/pending`` and the README.
