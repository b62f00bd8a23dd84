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

==============================  ==============================================  ========================================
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

Open
----

- The proof assumes that an empty log stays empty without a fire unless busy
  is high in the next cycle. The bench cannot see the log's rows inside the
  unit and does not assert it, and no proof of it over the log, commit and
  recovery was made. It rests on the RTL (the head moves forward only on a
  fire, and a recovery that sets the head holds busy in the next cycle) and on
  a ROB that names only dispatched records.
- An attempt to prove the whole unit was not made. Its clock gates need a
  multiclock proof, and its ROB interface needs a model of the ROB.
- The registered check of the bench was seen failing on its own only with 27
  for 28. For the other thresholds the check of rule 8 of revision B0 failed
  first, at the same or an earlier fire.
- A flop that wants 21 instead of 20 behind a fire with the valid bit clear,
  which is stricter than the rule, passed all eight runs. No run fires a
  group in the cycle after a fire made on a free count of exactly 20 to 27
  with no fire before it, and no better test was written in these runs.
- A flop without the clause for an empty log passed all eight runs, as the
  combinational rule without it did in run a1-bench-2.
- The bench patch keeps the bound of 4 free tags at every edge and the check
  of the oldest group, which were not seen failing on their own here, as in
  the runs above.
- The layout of A1 and its equivalence with the A1 netlist were not run here.

