Testbench of revision A1 of the speed grade
===========================================

Runs a1-bench-1 and a1-bench-2 below tested fire rule 8 in its combinational
form (``eco/b0-reserve.patch``). From run a1-bench-3 on, revision A1 takes the
registered form of ``eco/a1-reserve.patch``, described at the end of this
record.

Revision A1 of the speed grade 1000 is revision A0 with fire rule 8 alone
(``eco/b0-reserve.patch``) and 128 free tags. The B0 bench setting could not
serve it: ``+revision=b0`` also expects the zero idiom and the 127-tag pool,
so A1 fails it at the first marked last op, and without it the bench expects
the four reserved tags to be given out in the free-list and commit runs. The
A1 bench patch (``eco/a1-bench.patch``) applies to a pristine copy of the
bench and of the grade's design description, and adds ``+revision=a1``. It
carries over the reserve checks of the B0 patch (the count of rule 8 at every
fire with rows in flight, the bound of 4 free tags at every edge, and no wait
of the oldest group with nothing in flight) and the directed reserve runs,
recounted for 128 tags, in the combined run ``+test=a1``.

The workload's ROB retires each micro-op seven cycles after the dispatch
port instead of eight. With 128 tags, rule 8 leaves 128 - 8R - 8 at the full
rate and wants 12, so R must stay at 13 edges (Argali-REN specification,
section Revision A1 of the speed grade). At eight cycles the workload read
7.997 half micro-ops per cycle (23,992 in 3,000 cycles), and the run failed
its rate check.

Runs
----

Runs a1-bench-1 and a1-coverage-1 were ``make a1-bench`` and ``make
a1-coverage`` on commit dc154fa. Runs a1-bench-2 and a1-coverage-2 repeated
them on commit 08c01a6, after the free-list run gained its check of the
stream below. The outputs are in ``build/a1/signoff/bench`` and
``build/a1/signoff/coverage``. From run a1-bench-2::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  figures: bench_half_uops_per_cycle=8 bench_rename_latency_cycles=4

=====================================  =================  =================
figure                                 a1-bench-1,        a1-bench-2,
                                       a1-coverage-1      a1-coverage-2
=====================================  =================  =================
bench runs                             12 of 12 pass      12 of 12 pass
half micro-ops per cycle (workload)    8.0                8.0
rename latency                         4 cycles           4 cycles
simulation time of the 12 runs         13.4 s             13.9 s
lines, branches                        99.7%, 99.7%       99.7%, 99.7%
mutants, in control logic              29 of 30, 19 of    29 of 30, 19 of
                                       20 (96.7%, 95.0%)  20 (96.7%, 95.0%)
=====================================  =================  =================

Run ci-a1-1 was the CI step alone, ``make ci-signoff-a1-bench`` with the step
of commit 8493926, while run a1-coverage-2 used four other threads. It passed
in 213 s (lock, design and bench, the bench's build included), well within the
20 minutes of CI.

The combined run printed ``reserve: 534 STATUS reads, lowest free count 4, 101
fires within 4 tags of the count of rule 8`` and ``reserve flush: held group
fired before the flush 4 times, cancelled 12 times``.

Checks seen failing
-------------------

The bench was built as the sign-off's bench check builds it, on copies of
the A1 sources with one change each, and run with ``+revision=a1``:

===========================  ==============================================  ==========================================
copy                         first failure                                   runs that passed
===========================  ==============================================  ==========================================
A0 RTL, no rule 8            count of rule 8 at a fire (a1, full,            workload, random seed 1
                             commit and each reserve run)
threshold 11 instead of 12   count of rule 8 at a fire (a1, commit)          full, workload, random seed 1
behind a fire, 19 for 20     count of rule 8 at a fire (a1, random seed 1)   full, workload, commit
threshold 13 instead of 12   group without destination never presented      a1, workload, commit, random seed 1
                             (full)
behind a fire, 21 for 20     stream of the free-list run late at group 15    a1, workload, commit, random seed 1,
                             (full, with the check of commit 08c01a6)        review; full before that check
no clause for an empty log   none                                            a1, full, workload, commit, random
                                                                             seed 1, review
clause for an empty log      oldest group waits with no record in flight     none of the six
inverted                     (every run)
===========================  ==============================================  ==========================================

The A1 reserve traces of the reference model (``a1_reserve_flush``,
``a1_empty_log_flushall``) pass, and each of their six partners fails at its
marked line (``make model``: 144 passed, 25 of them for A1).

Open
----

- The bound of 4 free tags at every edge was never seen failing on its own.
  Every fire that breaks it also breaks the count of rule 8, which the bench
  checks at the same edge and first.
- A rule 8 without the clause for an empty log passed every run. The
  specification expects such a design to hold a group for one more cycle at
  the first edge after a flush-all, and no run was found to show it.
- Two mutants survive, as in A0 and the grade. The stuck bit 1 of the
  register compare in the retirement map entry of ``v11.lo`` is on the
  record of lane 1, which holds a hi half whenever it is valid, so no legal
  input reaches it. The debug-index compare of the bank read enable of lane 4 stuck at 1
  adds a read of that bank at each debug read. No better test was written
  for either in these runs.
- With the reserve, the checkpoint passes of the commit run give out all
  tags but four, so the highest tags are not always given out after a
  checkpoint, and the flood of the review and commit runs stops eight tags
  short of an empty list.
- The layout of A1 and its equivalence with the A1 netlist were not run here.

Registered rule 8
-----------------

The combinational rule missed setup on the spares of the grade's base by
195.8 ps at SS (run a1-trial-1), so revision A1 now decides rule 8 one edge
early into a flop, with thresholds of 28 and 20 behind a fire and 20 and 12
otherwise (Argali-REN specification, section Revision A1 of the speed grade).
The bench patch expects its timing: a held group fires at ``e + 3`` once eight
tags are back at ``e``, the last group of the free-list stream fires one edge
late, and a group of one fires three edges behind a group without
destination. At every fire with rows in flight the bench checks rule 8 of
revision B0 on its own count, as before, and the registered rule on the count
of the cycle before edge ``e - 4``, which wants 12 plus eight for each fire at
edges ``e - 3`` and ``e - 4``.

The registered rule holds back eight more tags at the full rate, so the
workload's ROB now retires six cycles after the dispatch port. With seven
cycles the workload run read 7.997 half micro-ops per cycle (23,992 in 3,000
cycles) and failed its rate check, and with six it read 8.000.

Proof
-----

Run a1-proof-1 was ``make a1-proof`` on commit 0f95ec5 with the proof files of
commit 63c8efa. It proves by k-induction (depth 4, yices) that, from reset,
every fire of the rename stage meets rule 8 of revision B0 in the same cycle.
The proof holds the RTL of the rename stage and of the free list from the
patched sources, so the lag of the free count, the eight tags of a fire at
most, the bound of 8 on the pick count and the valid bit come from the RTL.
It assumes one fact of the log, commit and recovery, which it leaves out: a
reset empties the log, and an empty log without a fire stays empty in the next
cycle unless busy is high there. The decode inputs, credits, busy, hold, the
map and every return to the free list are free. The rename register's data
flops, which are clocked by the clock gate, step at every edge in the proof,
and none of them reaches the fire decision. Three copies with one threshold
one off fail the same proof in bounded mode from reset (depth 24)::

  prove: PASS 0 269, 262.41 s
  fire27: FAIL 2 220, 212.43 s      (28 -> 27, assertion fails at step 17)
  fire19: FAIL 2 260, 252.18 s      (20 -> 19 behind a fire, step 18)
  idle19: FAIL 2 276, 268.03 s      (20 -> 19 without a fire, step 18)

Runs
----

Runs a1-bench-3 and a1-coverage-3 were ``make a1-bench -j 4`` and ``make
a1-coverage -j 4`` on commit 63c8efa with the bench patch of commit 990cd0a::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 187 s
  PASS  coverage     3 of 3 items passed, 289 s
  PASS  mutants      2 of 2 items passed, 527 s

=====================================  =================  =================
figure                                 a1-bench-2,        a1-bench-3,
                                       a1-coverage-2      a1-coverage-3
=====================================  =================  =================
rule 8                                 combinational      registered
workload ROB retire time               7 cycles           6 cycles
bench runs                             12 of 12 pass      12 of 12 pass
half micro-ops per cycle (workload)    8.0                8.0
rename latency                         4 cycles           4 cycles
simulation time of the 12 runs         13.9 s             13.8 s
lines, branches                        99.7%, 99.7%       99.7%, 99.7%
mutants, in control logic              29 of 30, 19 of    29 of 30, 19 of
                                       20 (96.7%, 95.0%)  20 (96.7%, 95.0%)
=====================================  =================  =================

Run ci-a1-2 was the CI step alone, ``make ci-signoff-a1-bench``, on commit
d2d0e4d. It passed in 215 s (lock, design and bench). The step expects the CI
folder ``build/ci``, which ``make ci`` makes, and in an empty build folder its
first attempt ended at once, unable to write its log there. It passed once the
folder was made.

Run a1-xprop-1 was the four-state reset check on the A1 sources
(``scripts/xprop.py`` with ``ren.sv`` and ``ren_rename.sv`` replaced by the
patched copies). It passed on all 9 runs with one signature, and the flop of
the registered rule, which has no reset, leaves no unknown at the outputs.
Run a1-synth-1 (``make a1-synth`` on commit 2d51465) built the A1 netlist
with the registered rule: 51,170 cells, 6,044 of them registers.

The combined run of a1-bench-3 printed ``reserve: 555 STATUS reads, lowest
free count 5, 58 fires within 4 tags of the count of rule 8`` and ``reserve
flush: held group fired before the flush 2 times, cancelled 14 times``. The
survivors are the two of run a1-coverage-2, and no mutant was drawn in the
registered rule.

Checks seen failing on the registered rule
------------------------------------------

The bench was built on copies of the A1 sources with one threshold of the
flop changed, and eight runs were made with ``+revision=a1`` (a1, full,
workload, commit, random seeds 1 and 2, review, ckpt):

============================  ==============================================  ========================================
copy                          first failure                                   runs that passed
============================  ==============================================  ========================================
28 -> 27 behind a fire        count of rule 8 (a1, commit), free count that   full, workload, random seed 2, review,
                              loaded rule 8 (random seed 1)                   ckpt
20 -> 19 behind a fire        count of rule 8 (a1)                            the other seven
20 -> 19 without a fire       count of rule 8 (a1, commit)                    the other six
12 -> 11 without a fire       count of rule 8 (a1, commit)                    the other six
20 -> 21 behind a fire        none                                            all eight
no clause for an empty log    none                                            all eight
============================  ==============================================  ========================================

The model's A1 traces were regenerated for the registered rule, and each of
their seven partners fails at its marked line (``make model``: 151 passed, 32
of them for A1). The partners ``stream`` and ``behind`` obey the
combinational rule and fail only on the registered one.

Open on the registered rule
---------------------------

- The proof assumes that an empty log stays empty without a fire unless busy
  is high in the next cycle. The bench cannot see the log's rows inside the
  unit and does not assert it, and no proof of it over the log, commit and
  recovery was made. It rests on the RTL (the head moves forward only on a
  fire, and a recovery that sets the head holds busy in the next cycle) and on
  a ROB that names only dispatched records.
- No proof of the whole unit was tried. Its clock gates need a multiclock
  proof, and its ROB interface needs a model of the ROB.
- The registered check of the bench was seen failing on its own only with 27
  for 28. For the other thresholds the check of rule 8 of revision B0 failed
  first, at the same or an earlier fire.
- A flop that wants 21 instead of 20 behind a fire with the valid bit clear,
  which is stricter than the rule, passed all eight runs. No run fires a
  group in the cycle after a fire made on a free count of exactly 20 to 27
  with no fire before it, and no better test was written in these runs.
- A flop without the clause for an empty log passed all eight runs, as the
  combinational rule without it did in run a1-bench-2.
- The bound of 4 free tags at every edge and the check of the oldest group
  were not seen failing on their own here, as in the runs above.
- The layout of A1 and its equivalence with the A1 netlist were not run here.
