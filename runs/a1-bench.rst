Testbench of revision A1 of the speed grade
===========================================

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
