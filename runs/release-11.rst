Release 1.1 (runs clean-11, release-a0-11 and release-b0-11)
============================================================

Run clean-11 is ``make gds`` on a clean checkout of commit a196261 into an
empty build folder, followed by ``make signoff`` on commit 83a80b9, which
changed only the picture script, no input of the flow, so that the A0 layout
stood as built. Together they rebuilt revision A0 from its RTL to GDS, ran the two
ECOs of revision B0 on A0's database, and ran the whole sign-off of each
revision (``signoff/ren.toml``, ``signoff/ren_b0.toml``, eight jobs) with the
project's own checks beside it. ``make`` ended with ``sign-off and own
checks: A0 exit 0, B0 exit 0``.

Runs release-a0-11 and release-b0-11 then ran ``signoff run
signoff/ren.toml --release -j 6`` and ``signoff run signoff/ren_b0.toml
--release -j 6`` side by side on commit 7f5d0ee (which changed only the
hand-off and picture scripts, documents and the reason of the pending row
since commit 83a80b9) and the layouts of run clean-11, each into a folder of
its own. Release 1.1 ships both revisions on these two verdicts.

Verdicts
--------

::

  clean-11 A0      SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clean-11 B0      SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-a0-11    SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-b0-11    SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's 30th check is ``frozen`` (six items): A0 freezes nothing. Both
configurations' ``record`` check held the figures to ``signoff.csv``, so
those of run clean-11 equal those of runs signoff-a0-final and signoff-b0c
within its bounds; the main ones are the same to the last digit given.

Checks of the release runs
--------------------------

Excerpt of each run's summary lines, sorted by check, times left out.

release-a0-11::

  N/A   antenna      the kit has no antenna rules
  N/A   faults       no [[fault]] is listed for this run
  N/A   frozen       the configuration freezes nothing
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  bench        15 of 15 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    10 of 10 items passed
  PASS  design       14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  goals        3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lock         2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  record       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  sdc          23 of 23 items passed
  PASS  size         2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  structure    7 of 7 items passed

release-b0-11::

  N/A   antenna      the kit has no antenna rules
  N/A   faults       no [[fault]] is listed for this run
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  bench        16 of 16 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    10 of 10 items passed
  PASS  design       14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  frozen       6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lock         1 of 1 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  record       20 of 20 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  sdc          23 of 23 items passed
  PASS  size         2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  structure    7 of 7 items passed

Main figures
------------

=========================  =============  =============
figure                     release-a0-11  release-b0-11
=========================  =============  =============
setup slack (worst, SS)    +43.0 ps       +27.2 ps
hold slack (worst, FF)     +11.1 ps       +9.7 ps
hold slack at SS           +34.8 ps       +34.8 ps
cells from synthesis       50,497         50,675
cell area                  8,117.4 um2    8,144.9 um2
power                      62.2 mW        62.5 mW
ECO cells                  --             311 (goal 600)
throughput, latency        8.0, 4         8.0, 4
=========================  =============  =============

Own checks of run clean-11
--------------------------

For each revision, ``make checks`` and ``make checks-b0`` ran after the
sign-off on the same files:

- four-state reset simulation: pass on the RTL and on the synthesized
  netlist of each revision, nine runs each;
- scan shift: 9 chains, 6,037 flops, pass on A0's and on B0's routed
  netlist;
- target check: 23 of 23 targets passed on A0's placed and final DEF and on
  B0's final DEF;
- ECO counts: reserve 25 added, 0 moved, removed or resized; zero idiom 286
  added, 0 moved, removed or resized; each within 300;
- the ECO proof rejects the reserve gate with one threshold off by one
  (``tests/cases/eco1_off_by_one.sv``).

Not part of the release runs: the hand-off views and their readback, which
run apart (``make handoff``; ``handoff.rst``), whose Liberty readback fails
on five figures (``signoff/pending``).
