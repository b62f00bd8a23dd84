Release 1.3 (runs clean-13, release-a0-13, release-b0-13 and release-g1000-13)
==============================================================================

Run clean-13 is ``make gds`` and then ``make signoff`` on a clean checkout of
commit f568d93 into an empty build folder. It rebuilt revision A0 from its RTL
to GDS, ran the two ECOs of revision B0 on A0's database, built the speed
grade 1000 from the same RTL to GDS, and ran the whole sign-off of each
configuration (``signoff/ren.toml``, ``signoff/ren_b0.toml`` and
``signoff/ren_1000.toml``, eight jobs) with the project's own checks beside
it. ``make`` ended with ``sign-off and own checks: A0 exit 0, B0 exit 0,
grade 1000 exit 0``. The final DEF of A0 and that of B0's second ECO are the
same, byte for byte, as those of run clean-12, and the grade's as that of run
signoff-g1000.

Runs release-a0-13, release-b0-13 and release-g1000-13 then ran ``signoff run
signoff/NAME.toml --release -j 4`` on the same checkout and the layouts of
run clean-13, each into a folder of its own, A0 and B0 while the clean run
went on with the next configuration. Release 1.3 ships all three on these
verdicts.

Verdicts
--------

::

  clean-13 A0         SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clean-13 B0         SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  clean-13 grade      SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-a0-13       SIGNOFF PASS ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release-b0-13       SIGNOFF PASS ren_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  release-g1000-13    SIGNOFF PASS ren_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each configuration's ``record`` check held the figures to ``signoff.csv``,
so A0 and B0 give their release 1.2 figures and the grade those of run
signoff-g1000.

Checks of the release runs
--------------------------

Summary lines of each run, times left out.

release-a0-13::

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
  PASS  lock         3 of 3 items passed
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

release-b0-13::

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
  PASS  lock         2 of 2 items passed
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

release-g1000-13::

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
  PASS  goals        4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lock         3 of 3 items passed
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

Main figures
------------

=========================  =============  =============  ================
figure                     release-a0-13  release-b0-13  release-g1000-13
=========================  =============  =============  ================
clk period                 1,176 ps       1,176 ps       1,000 ps
setup slack (worst, SS)    +43.0 ps       +30.3 ps       +24.6 ps
hold slack (worst, FF)     +11.1 ps       +9.3 ps        +12.6 ps
hold slack at SS           +34.8 ps       +34.8 ps       +27.9 ps
static drop, VDD and VSS   2.54%, 2.36%   2.54%, 2.36%   2.24%, 2.05%
cells from synthesis       50,497         50,675         50,877
cell area                  8,117.4 um2    8,144.9 um2    8,303.2 um2
power                      62.2 mW        62.5 mW        72.9 mW
ECO cells                  --             316 (goal 600) --
throughput, latency        8.0, 4         8.0, 4         8.0, 4
=========================  =============  =============  ================

Own checks of run clean-13
--------------------------

After each sign-off, ``make checks``, ``make checks-b0`` and ``make
checks-1000`` ran on the same files:

- four-state reset simulation, with a marked last op in the second group:
  pass on the RTL and on the synthesized netlist of A0 and B0, on B0's ECO 2
  netlist, and on the grade's final and synthesized netlists, nine runs
  each; the copy of the ECO 2 netlist with the reset of ``dsp_valid[0]`` tied
  off failed, as it must;
- scan shift: 9 chains, 6,037 flops, pass on the routed netlist of each
  configuration;
- target check: 23 of 23 targets passed on A0's placed and final DEF, on B0's
  final DEF, and on the grade's placed and final DEF, where it reports 46.03%
  of the frozen core and 16.7% SLVT;
- ECO counts: reserve 25 added, zero idiom 291 added, 0 moved, removed or
  resized in either, each within 300;
- the ECO proof rejects the reserve gate with one threshold off by one
  (``tests/cases/eco1_off_by_one.sv``).

Not part of the release runs: the hand-off views and their readback, which
run apart (runs handoff-a0-6, handoff-b0-5 and handoff-g1000-2 in
``handoff.rst``). The Liberty readback of A0 and B0 fails on the one
pessimistic figure of ``ahb_hreadyout`` at each corner (``signoff/pending``),
and the grade's passes. The zero idiom on every op is not in B0
(``signoff/pending``, row ``zero_idiom``).
