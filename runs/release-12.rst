Release 1.2 (runs clean-12, release-a0-12 and release-b0-12)
============================================================

Run clean-12 is ``make gds`` and then ``make signoff`` on a clean checkout of
commit 04ec284 into an empty build folder. It rebuilt revision A0 from its
RTL to GDS, ran the two ECOs of revision B0 on A0's database with the ECO
stage that keeps every start cell locked, and ran the whole sign-off of each
revision (``signoff/ren.toml``, ``signoff/ren_b0.toml``, eight jobs) with the
project's own checks beside it. ``make`` ended with ``sign-off and own
checks: A0 exit 0, B0 exit 0``. The A0 layout is the same as that of run
clean-11. B0's differs in ECO 2, which added 291 cells against 286.

Runs release-a0-12 and release-b0-12 then ran ``signoff run
signoff/ren.toml --release -j 5`` and ``signoff run signoff/ren_b0.toml
--release -j 5`` side by side on the same checkout and the layouts of run
clean-12, each into a folder of its own. Release 1.2 ships both revisions on
these two verdicts.

Verdicts
--------

::

  clean-12 A0      SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clean-12 B0      SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-a0-12    SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-b0-12    SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations' ``record`` check held the figures to ``signoff.csv``.
A0's main figures are those of run signoff-a0-final to the last digit given.

Checks of the release runs
--------------------------

Excerpt of each run's summary lines, sorted by check, times left out.

release-a0-12::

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
  N/A   antenna      the kit has no antenna rules
  N/A   faults       no [[fault]] is listed for this run
  N/A   frozen       the configuration freezes nothing
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   rebuilt      no [[rebuilt]] view is listed

release-b0-12::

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
  N/A   antenna      the kit has no antenna rules
  N/A   faults       no [[fault]] is listed for this run
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   rebuilt      no [[rebuilt]] view is listed

Main figures
------------

=========================  =============  =============
figure                     release-a0-12  release-b0-12
=========================  =============  =============
setup slack (worst, SS)    +43.0 ps       +30.3 ps
hold slack (worst, FF)     +11.1 ps       +9.3 ps
hold slack at SS           +34.8 ps       +34.8 ps
static drop, VDD and VSS   2.54%, 2.36%   2.54%, 2.36%
cells from synthesis       50,497         50,675
cell area                  8,117.4 um2    8,145.2 um2
power                      62.2 mW        62.5 mW
ECO cells                  --             316 (goal 600)
throughput, latency        8.0, 4         8.0, 4
=========================  =============  =============

Own checks of run clean-12
--------------------------

For each revision, ``make checks`` and ``make checks-b0`` ran after the
sign-off on the same files:

- four-state reset simulation: pass on the RTL and on the synthesized
  netlist of each revision, and on B0's ECO 2 netlist, nine runs each; the
  copy of the ECO 2 netlist with the reset of ``dsp_valid[0]`` tied off
  failed, as it must;
- scan shift: 9 chains, 6,037 flops, pass on A0's and on B0's routed
  netlist;
- target check: 23 of 23 targets passed on A0's placed and final DEF and on
  B0's final DEF;
- ECO counts: reserve 25 added, zero idiom 291 added, 0 moved, removed or
  resized in either, each within 300;
- the ECO proof rejects the reserve gate with one threshold off by one
  (``tests/cases/eco1_off_by_one.sv``).

Not part of the release runs: the hand-off views and their readback, which
run apart (``make handoff``; runs handoff-a0-5 and handoff-b0-4 in
``handoff.rst``), whose Liberty readback fails on the one pessimistic
figure of ``ahb_hreadyout`` (``signoff/pending``), and the zero idiom on
every op, which the release does not have (``signoff/pending``, row
``zero_idiom``).
