Runs
====

====================  ===============  ==============  ========  ==========  ====  ========  =========  ===========
run                   commit           stage reached   WNS/ps    TNS/ps      hold  overflow  DRC count  area/um2
====================  ===============  ==============  ========  ==========  ====  ========  =========  ===========
synth-ckpt4           98131fa + tree   synthesis       +6        -2,361      --    --        --         7,496.3
synth-ckpt3           98131fa + tree   synthesis       +12       -1,518      --    --        --         7,186.4
flow-run9             edd005a + tree   GDS             +28.3     0           +12   6         0          8,935
flow-run10            edd005a + tree   global route    +16.5     0           +20   9         --         8,998
flow-run11            edd005a + tree   GDS             +31.5     0           +14   4         0          8,945
flow-run12            edd005a + tree   GDS             +28.4     0           +11   4         0          8,953
flow-run13            edd005a + tree   GDS             +40.3     0           +16   4         0          8,988
flow-run14            edd005a + tree   GDS             +29.5     0           +16   5         0          8,949
flow-run15            edd005a + tree   placement       --        --          --    --        --         --
flow-run16            edd005a + tree   GDS             +27.8     0           +11   5         0          8,944
signoff-full          edd005a + tree   sign-off        +40.9     0           +13   --        0          8,891
signoff-full3         2c3c937          sign-off        +40.9     0           +13   --        0          8,891
flow-run17            5442127 + tree   GDS             +38.7     0           +11   1         0          8,860
signoff-a0try         5442127 + tree   sign-off        +53.6     0           +12   --        0          8,860
flow-gr-drc           edd005a + tree   GDS             +30.9     0           +12   1         0          8,899
flow-run18            12c9aa1          GDS             +28.8     0           +16   1         0          8,935
signoff-a0-final      12c9aa1          sign-off        +43.0     0           +11   --        0          8,935
release-a0            12c9aa1          sign-off        +43.0     0           +11   --        0          8,935
eco-b0-reserve        fa6db10 + tree   GDS             -477.4    -10,840     +11   0         0          --
eco1-a                28a3dda + tree   GDS             -150.9    -33,510     +20   0         0          --
eco1-b                28a3dda + tree   GDS             +8.9      0           +16   0         0          --
eco2-a                c6496bc + tree   GDS             +5.7      0           +17   0         0          --
eco2-b                f70fba3          GDS             +5.6      0           +17   0         0          --
signoff-b0a           61e81ca + tree   sign-off        --        --          --    --        0          --
signoff-b0b           f70fba3 + tree   sign-off        +27.2     0           +10   --        0          --
signoff-b0c           918fcbf          sign-off        +27.2     0           +10   --        0          --
clean-11 A0 flow      a196261          GDS             +28.8     0           +16   1         0          8,935
clean-11 A0           83a80b9          sign-off        +43.0     0           +11   --        0          8,935
clean-11 eco1         83a80b9          GDS             +8.9      0           +16   --        0          --
clean-11 eco2         83a80b9          GDS             +5.6      0           +17   --        0          --
clean-11 B0           83a80b9          sign-off        +27.2     0           +10   --        0          --
release-a0-11         7f5d0ee          sign-off        +43.0     0           +11   --        0          8,935
release-b0-11         7f5d0ee          sign-off        +27.2     0           +10   --        0          --
flow-report-1         f4f599c + tree   GDS             +28.8     0           +16   1         0          8,935
eco2-c                f4f599c + tree   GDS             +4.4      0           +17   --        0          --
eco1-c                f4f599c + tree   GDS             +10.3     0           +16   --        0          --
eco2-d                f4f599c + tree   GDS             +8.2      0           +17   --        0          --
clean-12 A0           04ec284          sign-off        +43.0     0           +11   --        0          8,935
clean-12 eco1         04ec284          GDS             +10.3     0           +16   --        0          --
clean-12 eco2         04ec284          GDS             +8.2      0           +17   --        0          --
clean-12 B0           04ec284          sign-off        +30.3     0           +9    --        0          --
release-a0-12         04ec284          sign-off        +43.0     0           +11   --        0          8,935
release-b0-12         04ec284          sign-off        +30.3     0           +9    --        0          --
g1000-trial           02670b9 + tree   GDS             +22.1     0           --    4         0          9,133
g1000-1               02670b9 + tree   GDS             +17.4     0           --    1         0          9,173
signoff-g1000a        2d63274 + tree   sign-off        +24.6     0           +13   --        0          9,173
signoff-g1000         3536dfb          sign-off        +24.6     0           +13   --        0          9,173
clean-13 A0           f568d93          sign-off        +43.0     0           +11   --        0          8,935
clean-13 B0           f568d93          sign-off        +30.3     0           +9    --        0          --
clean-13 grade        f568d93          sign-off        +24.6     0           +13   --        0          9,173
release-a0-13         f568d93          sign-off        +43.0     0           +11   --        0          8,935
release-b0-13         f568d93          sign-off        +30.3     0           +9    --        0          --
release-g1000-13      f568d93          sign-off        +24.6     0           +13   --        0          9,173
spares-1              9e332b7 + tree   GDS             +22.5     0           +16   --        0          --
a1-trial-1            cb1ac56 + tree   global route    -195.8    --          --    --        --         --
a1-trial-2            cb1ac56 + tree   global route    +3.7      --          +20   --        --         --
signoff-g1000-2       d4439d8 + tree   sign-off        +29.6     0           +15   --        0          9,095
a1-eco-1              db32ea8 + tree   GDS             +5.7      0           +17   --        0          --
signoff-a1-1          db32ea8 + tree   sign-off        +27.8     0           +15   --        0          9,095
a1-route-2            db32ea8 + tree   detailed route  --        --          --    --        0          --
a1-route-3            db32ea8 + tree   detailed route  --        --          --    --        0          --
a1-route-4            db32ea8 + tree   detailed route  --        --          --    --        0          --
clean-14 A0           62bfbca          sign-off        +43.0     0           +11   --        0          8,935
clean-14 B0           1ccb96f          sign-off        +30.3     0           +9    --        0          --
clean-14 grade        1ccb96f          sign-off        +29.6     0           +15   --        0          9,095
clean-14 A1           e3e5522          sign-off        +27.8     0           +15   --        0          9,095
release-a0-14         0415189          sign-off        +43.0     0           +11   --        0          8,935
release-b0-14         0415189          sign-off        +30.3     0           +9    --        0          --
release-g1000-14      0415189          sign-off        +29.6     0           +15   --        0          9,095
release-a1-14         68d80f3          sign-off        +27.8     0           +15   --        0          9,095
compact-cts-1         2abc787 + tree   placement       --        --          --    --        --         --
compact-cts-2         2abc787 + tree   placement       --        --          --    --        --         --
compact-cts-3         2abc787 + tree   placement       --        --          --    --        --         --
compact-cts-4         2abc787 + tree   clock tree      -78.4     -6,461      --    --        --         --
compact-grt-1         2abc787 + tree   global route    +12.3     0           --    3         --         --
compact-grt-2         2abc787 + tree   global route    +17.1     0           --    9         --         --
compact-grt-3         2abc787 + tree   global route    +29.0     0           --    96        --         --
compact-flow-4        2abc787 + tree   GDS             +18.2     0           --    3         0          --
signoff-compact-2     2abc787 + tree   sign-off        +31.7     0           +14   --        0          8,838
compact-flow-5        9098f4a          GDS             +40.8     0           --    1         0          --
b0-proof-rerun        9098f4a          proof           --        --          --    --        --         --
clean-15a             e838a27          sign-off        --        --          --    --        --         --
clean-15 A0           4c04cf1          sign-off        +43.0     0           +11   --        0          8,935
clean-15 B0           4c04cf1          sign-off        +30.3     0           +9    --        0          --
clean-15 grade        4c04cf1          sign-off        +29.6     0           +15   --        0          9,095
clean-15 A1           4c04cf1          sign-off        +27.8     0           +15   --        0          9,095
clean-15 compact      4c04cf1          sign-off        +51.2     0           +9    1         0          8,805
release-a0-15         4c04cf1          sign-off        +43.0     0           +11   --        0          8,935
release-b0-15         4c04cf1          sign-off        +30.3     0           +9    --        0          --
release-g1000-15      4c04cf1          sign-off        +29.6     0           +15   --        0          9,095
release-a1-15         4c04cf1          sign-off        +27.8     0           +15   --        0          9,095
release-compact-15    4c04cf1          sign-off        +51.2     0           +9    --        0          8,805
handoff-compact-15    4c04cf1          views           --        --          --    --        --         --
c0-synth-1            e2fd7cc + tree   synthesis       +6        --          --    --        --         7,151.2
c0-flow-4             e2fd7cc + tree   GDS             +39.4     0           --    0         0          9,007
c0-trial-m4-1         e2fd7cc + tree   GDS             +27.5     0           --    2         0          --
c0-layout-2           e2fd7cc + tree   sign-off        +46.5     0           +14   --        0          9,007
c0-flow-6             dfe71da          GDS             +22.6     0           --    1         0          --
c0-flow-7             6a1227b          GDS             +43.3     0           --    3         0          8,988
signoff-c0-4          6a1227b          sign-off        +55.7     0           +14   3         0          8,988
clean-16 A0           6a1227b          sign-off        +43.0     0           +11   --        0          8,935
clean-16-b0           6a1227b          sign-off        +30.3     0           +9    --        0          --
clean-16 grade        6a1227b          sign-off        +29.6     0           +15   --        0          9,095
clean-16 compact      6a1227b          sign-off        +51.2     0           +9    1         0          8,805
clean-16-c0           6a1227b          sign-off        +55.7     0           +14   3         0          8,988
release-a0-16         6a1227b          sign-off        +43.0     0           +11   --        0          8,935
release-b0-16         6a1227b          sign-off        +30.3     0           +9    --        0          --
release-g1000-16      6a1227b          sign-off        +29.6     0           +15   --        0          9,095
release-a1-16         6a1227b          sign-off        +27.8     0           +15   --        0          9,095
release-compact-16    6a1227b          sign-off        +51.2     0           +9    --        0          8,805
release-c0-16         6a1227b          sign-off        +55.7     0           +14   --        0          8,988
handoff-c0-16         6a1227b          views           --        --          --    --        --         --
clean-16-2 A0         2db3d11          sign-off        +43.0     0           +11   --        0          8,935
clean-16-2 B0         2db3d11          sign-off        +30.3     0           +9    --        0          --
clean-16-2 grade      2db3d11          sign-off        +29.6     0           +15   --        0          9,095
clean-16-2 A1         2db3d11          sign-off        +27.8     0           +15   --        0          9,095
clean-16-2 compact    2db3d11          sign-off        +51.2     0           +9    1         0          8,805
clean-16-2 C0         2db3d11          sign-off        +55.7     0           +14   3         0          8,988
release-a0-16-2       2db3d11          sign-off        +43.0     0           +11   --        0          8,935
release-b0-16-2       2db3d11          sign-off        +30.3     0           +9    --        0          --
release-g1000-16-2    2db3d11          sign-off        +29.6     0           +15   --        0          9,095
release-a1-16-2       2db3d11          sign-off        +27.8     0           +15   --        0          9,095
release-compact-16-2  2db3d11          sign-off        +51.2     0           +9    --        0          8,805
release-c0-16-2       2db3d11          sign-off        +55.7     0           +14   --        0          8,988
handoff-c0-16-2       2db3d11          views           --        --          --    --        --         --
bench-base-1          7a3365d + tree   bench           --        --          --    --        --         --
bench-mend-1          7a3365d + tree   bench           --        --          --    --        --         --
sdc-1 to sdc-7        7a3365d + tree   early sign-off  --        --          --    --        --         --
retire-1 A0           7a3365d + tree   GDS             -43.9     --          --    --        --         --
retire-2 grade        7a3365d + tree   GDS             -30.1     --          --    --        --         --
retire-3 A0           7a3365d + tree   GDS             +12.1     --          --    --        0          --
retire-3 grade        7a3365d + tree   GDS             +6.5      --          --    --        0          --
retire-3 compact      7a3365d + tree   GDS             +7.0      --          --    --        0          --
retire-3 C0           7a3365d + tree   GDS             +28.7     --          --    --        0          --
quick-a0              7a3365d + tree   sign-off        +43.0     0           +11   --        --         --
quick-g1000           7a3365d + tree   sign-off        +23.7     0           +15   --        --         --
handoff-18            a45d65a + tree   views           --        --          --    --        --         --
handoff-test-1 to -5  a45d65a + tree   views           --        --          --    --        --         --
quick-a0u             a45d65a + tree   sign-off        +43.0     0           +11   --        --         --
clean-18 A0           a45d65a          sign-off        +43.0     0           +11   --        0          --
clean-18 grade        a45d65a          sign-off        +23.7     0           +15   --        0          --
clean-19 A0           c12af59          sign-off        +43.0     0           +11   --        0          8,936
clean-19 B0           c12af59          sign-off        +31.7     0           +9    --        0          8,964
clean-19 grade        c12af59          sign-off        +23.7     0           +15   --        0          9,097
clean-19 A1           c12af59          sign-off        +23.7     0           +15   --        0          9,097
clean-19 compact      c12af59          sign-off        +45.9     0           +9    --        0          8,807
clean-19 C0           c12af59          sign-off        +55.7     0           +14   --        0          8,937
c0-equiv-final-19     f584285 + tree   proof           --        --          --    --        --         --
handoff-19            c12af59 + tree   views           --        --          --    --        --         --
====================  ===============  ==============  ========  ==========  ====  ========  =========  ===========

Run clean-11 is ``make gds`` (commit a196261) and then ``make signoff``
(commit 83a80b9) on a clean checkout with an empty build folder. Its rows are its parts: the A0 layout, A0's sign-off,
the two ECO stages and B0's sign-off. For its ECO stages, the router's
report gives no overflow figure after the incremental global route, so that
column is empty; detailed routing ended with no violation. The hand-off runs
that go with it (handoff-a0-3, handoff-b0-2, handoff-joint) are recorded in
``handoff.rst``, and the release runs in ``release-11.rst``.

Run clean-12 is ``make gds`` and ``make signoff`` on a clean checkout of
commit 04ec284 with an empty build folder, in the same parts; its hand-off
runs (handoff-a0-5, handoff-b0-4) are in ``handoff.rst`` and its release runs
in ``release-12.rst``. Run handoff-tt-1, the readback of the TT views on the
same layouts, is in ``handoff.rst`` too. Runs eco2-c, eco1-c and eco2-d, which found why a
start cell moved, are in ``eco-b0.rst``, with the runs that place no layout:
eco2-trials (the zero idiom on every op, counted), checks-b0-eco (the reset
check on the ECO netlist), workload-zero (the rate with zero idioms) and
xprop-zero-1 (the reset check with a zero idiom).

Run clean-13 is ``make gds`` and ``make signoff`` on a clean checkout of
commit f568d93 with an empty build folder, for all three configurations; its
ECO stages gave the layouts of run clean-12 again, its hand-off runs
(handoff-a0-6, handoff-b0-5, handoff-g1000-2) are in ``handoff.rst``, and its
release runs in ``release-13.rst``.

The speed grade's runs are recorded in ``g1000-trial.rst`` (the A0 flow at
1.0 ns), ``ir-study.rst`` (the drop of grid changes on the A0 layout, which
places no layout and has no row), ``g1000-1.rst`` (the grade's first layout)
and ``signoff-g1000.rst`` (its sign-off, failed and passed). Their setup
column is the router's for a GDS row and the sign-off's at SS for a sign-off
row, and hold is the sign-off's at FF.

A commit followed by "+ tree" is a run on the working tree over that commit,
with RTL that was not yet committed. For a synthesis run, WNS is the slack of
the estimate of the placed design that synthesis works to, and TNS is timed
with ideal clocks and fan-out wires (``reports/results.txt``). Synthesis does
not time hold and does not route, so hold, overflow and DRC count are empty.
The area includes the eight banks (659.3 um2).

Runs a1-bench-1 to a1-bench-3, a1-coverage-1 to a1-coverage-3, ci-a1-1 and
ci-a1-2, the testbench, coverage and mutants of revision A1 of the speed grade
on its patched sources, and runs a1-proof-1, a1-xprop-1 and a1-synth-1, the
proof of its registered rule 8, its reset check and its synthesis, place no
layout and have no row. They are recorded in ``a1-bench.rst``.

The runs of the spare cells and revision A1 of the grade are recorded in
``a1-trials.rst`` (spares-1, the base of both trials, and the trials of rule
8 on the spares: a1-trial-1, combinational, missed at the entry by the figure
in its row; a1-trial-2, registered), ``signoff-g1000-2.rst`` (the base with
spares that A1 starts from, and its views, run handoff-g1000-3) and
``a1-eco.rst`` (the metal-only stage a1-eco-1, its sign-off signoff-a1-1,
the three other routes of the touched nets a1-route-2 to a1-route-4, the
own checks a1-mutant-1, a1-mutant-2 and a1-gates-proof-1, proof
a1-proof-2 and bench a1-bench-4 on the A1 sources as they now stand, and the
views of run handoff-a1-1). The trials' setup is the stage's global-route
estimate at SS, which their build folders no longer hold (the machine was
replaced); the area column of a sign-off row is the sign-off's cell area
with the banks. Run clean-14 and the release runs of release 1.4 are in
``release-14.rst``.

The compact derivative's runs compact-cts-1 to compact-drop-2 are in
``compact.rst``, the proof rerun of B0 in ``b0-proof-rerun.rst``, and run
clean-15 with the release runs and the views of release 1.5 in
``release-15.rst``. The overflow column of the compact row of clean-15 is
that of the same layout's run compact-flow-5.

Revision C0's runs c0-synth-1 to c0-flow-7 are in ``c0.rst``, and runs
clean-16-2 (release 1.6) and clean-16 (its first attempt, with reruns), their
release runs and views in ``release-16.rst``; the overflow
column of signoff-c0-4 is that of the same layout's run c0-flow-7, and the
WNS column of the flow runs is the flow's final report.

The runs of the retire mend, from bench-base-1 to quick-a0u and handoff-19,
are in ``retire.rst``, and runs clean-18 and clean-19 with the CI runs ci18-1
and ci19-1 and C0's proof c0-equiv-final-19 in ``clean-19.rst``. The WNS column of a GDS row there is the
flow's report after the ECO's detailed route.

Each run has a record of its own in this folder, named after the run, and the
log excerpts of a run are kept with the tools (``tools/logs``).

``signoff.csv`` in this folder is generated: the sign-off command writes it
when it runs with ``--record`` (``signoff run signoff/ren.toml --record``), and
its later runs hold their main figures to it.
