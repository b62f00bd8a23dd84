# Argali-REN

Argali-REN renames the vector registers of one core of a 96-core server chip.
The lo and hi half of each of the 32 architectural registers are mapped, each
on its own, to one of 192 physical halves. Up to four decoded ops a cycle are
cracked into up to eight half micro-ops, renamed in one stage and dispatched
four cycles after they arrive, and eight history banks keep one record per
micro-op, so that a flush can be undone and a retirement can free the old
tag. The block is built flat in ASAP7 for 850 MHz at the slow corner (SS,
0.63 V, 100 C). Revision A0 is the base, and revision B0 adds an allocation
reserve and a zero idiom as functional ECOs on the routed A0 layout. The
speed grade 1000 (`ren_1000`) builds A0's RTL for 1.0 GHz at the same corner,
in A0's outline, as a drop-in for the same slot, with spare cells, and its
revision A1 (`ren_1000_a1`) adds B0's allocation reserve to it, in a
registered form, by rewiring spares in metal alone.

<img src="doc/images/signoff-a0-final-layout.png" width="360" alt="final A0 layout of run signoff-a0-final, cells shaded by unit">

The picture is the final A0 layout of run signoff-a0-final (`make picture`),
with cells shaded by unit, the banks on the west and east edges and the
keep-out left of centre. Its colour key is in
[Closure of revision A0](doc/closure_a0.rst), section Layout.

## Targets and results

A0's and B0's figures come from run clean-12 (commit 04ec284), and runs
clean-13 and clean-14 gave them again. The grade's base with spares and A1
come from runs signoff-g1000-2 (commit d4439d8) and signoff-a1-1 (commit
db32ea8). The closure notes of [A0](doc/closure_a0.rst),
[B0](doc/closure_b0.rst), [the grade](doc/closure_g1000.rst) and
[A1](doc/closure_a1.rst) tell how they were reached, and
[runs/](runs/README.rst) holds a record of every run.

| target | specification | A0 | B0 | grade 1000 | grade A1 |
|---|---|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS, the grade 1.0 GHz (1.000 ns) | setup +43.0 ps at SS | +30.3 ps | +29.6 ps | +27.8 ps; rule 8 through its entry +99.1 ps |
| clock `hclk` | 400 MHz, asynchronous | met | met | met | met |
| hold | met at SS and FF, 8 ps uncertainty | +11.1 ps at FF, +34.8 ps at SS | +9.3 ps at FF, +34.8 ps at SS | +15.2 ps at FF, +35.5 ps at SS | +15.2 ps at FF, +35.3 ps at SS |
| scan shift mode | 10 ns | setup +666 ps, hold +11.1 ps | setup +666 ps, hold +9.3 ps | setup +534.3 ps, hold +15.2 ps | as the grade |
| port budgets | 530, 645, 590 ps outside, at both speeds | met | met | met, credit inputs closest at +34.2 ps | met |
| cells | about 50,000 | 50,274 logic cells (50,497 in all) | 50,397 (50,675) | 50,638 (50,877), and 414 spares | the grade's cells, 21 spares used |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells (run synth-ckpt3) | 3 | 3 | 3 |
| outline | 1.6:1, 46% start, die at most 17,109 um2, the grade in A0's outline (17,108 to 17,109 um2) | 159.84 x 99.90 um core, 45.9% at the floorplan, die 17,108.8 um2 | as A0 | A0's core, 46.03% at the floorplan, die 17,108.8 um2 | as the grade |
| keep-out | 12 x 12 um, 40% from west | no cell, row, supply via or M1 to M4 wire inside, blockage kept in the final DEF | as A0 | as A0 | as A0 |
| SLVT share | at most 35% of cells | 9.1% of the final cells | 9.1% | 18.8% of 67,172 | as the grade |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | within 3% per rail, banks 1.5 mW, the grade 1.77 mW | 2.54% VDD, 2.36% VSS | 2.54% VDD, 2.36% VSS | 2.24% VDD, 2.06% VSS | 2.24% VDD, 2.06% VSS |
| power | no target, the workload's activity at SS | 62.2 mW | 62.5 mW | 72.8 mW | 72.8 mW |
| throughput | 8 half micro-ops per cycle | 8.0 (bench `test=workload`) | 8.0, also with 10% and 50% of ops zero idioms (run workload-zero) | 8.0 | 8.0, with the ROB at 6 cycles |
| rename latency | at most 5 cycles | 4 (bench `test=workload`) | 4 | 4 | 4 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0, pass | 0, pass | 0, pass |
| coverage | 90% of lines and branches | 99.7% and 99.0% | 99.7% and 99.4% | 99.7% and 99.7% | 99.7% and 99.7% |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% |
| clock skew | port registers within 5% or 30 ps | 24.7 ps at the ports, 38.7 ps overall | 25.3 ps, 39.5 ps | 15.1 ps, 26.1 ps | 15.1 ps, 26.0 ps |
| ECO size | at most 300 cells added or moved per ECO | -- | 25 (reserve) and 291 (zero idiom), 316 in all (goal 600) | -- | metal only: no cell added, moved, removed or resized |
| frozen netlist | A0 cells kept | -- | frozen, equiv and rtl passed | -- | frozen on the base; 90 nets rerouted against 54 touched, not met |
| zero idiom | every marked op | -- | last op of a group only, not met (450 cells needed, run eco2-trials) | -- | -- |

## Status

Release 1.4 ships revisions A0 and B0 and the speed grade 1000 with spare
cells as signed off, and the grade's revision A1 as not signed off. Run
clean-14 (`make gds` and `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 62bfbca into an empty build folder, brought to 0fd4ea4 by
changes to A1's files alone while it ran, and its A1 part again with `make
signoff-a1` on e3e5522 after its A1 proof ran out of budget) rebuilt all four
and ended
`SIGNOFF PASS` for A0, B0 and the grade and `SIGNOFF OPEN ren_1000_a1: 27
passed; open: goals`, with A0's and B0's figures those of release 1.3. On the
same layouts, `signoff run ... --release` ended `SIGNOFF PASS ren: 29 passed`
(run release-a0-14), `SIGNOFF PASS ren_b0: 30 passed` (run release-b0-14),
`SIGNOFF PASS ren_1000: 29 passed` (run release-g1000-14) and `SIGNOFF
FAIL ren_1000_a1: 29 passed; failed: goals` (run release-a1-14, the open
goal on rerouted nets);
`runs/release-14.rst` has the verdicts. The views of the grade and of A1
were read back at SS, TT and FF (runs handoff-g1000-3 and handoff-a1-1);
A0's and B0's are those of release 1.3 (runs handoff-a0-6 and handoff-b0-5).

Open items:

- A1's sign-off misses its goal on rerouted nets: the frozen check counts 90
  against the 54 nets that the change touches, because the detailed router
  adds short patches to 36 untouched signal nets beside the new wires (no
  clock net); three other routes did no better (runs a1-eco-1, a1-route-2 to
  a1-route-4, row `ren_1000_a1:goals:a1_nets_rerouted*` of
  `signoff/pending`).
- A1's own check that the proof of the spliced netlist rejects a threshold
  one off ends INCONCLUSIVE after its budget (runs a1-mutant-1, a1-mutant-2
  and clean-14), so `make signoff-a1` fails (row `a1_splice_mutant` of
  `signoff/pending`);
  rule 8's proof with the change's mapped gates passes and rejects that
  threshold (run a1-gates-proof-1).
- A1's proofs pair its spare flop with the sources' register by a name given
  in a copy of the netlist (`flow/eco/name_flops.py`); without it they found
  no relation within their budget. Rule 8's own proof assumes a fact of the
  log and the recovery (`runs/a1-bench.rst`).
- The three fire clusters hold one mapping of A1's rule and all of a second
  but one inverter; A1 took 4 of its 21 cells from the grid.
- B0 renames a marked op as a zero idiom only when it is the last valid op of
  its group, which misses the requirement that every marked op is one. The
  cheapest method for every op needs 450 cells against the 300 of one ECO
  (run eco2-trials, design review finding B9, row `zero_idiom` of
  `signoff/pending`).
- The Liberty views of A0 and B0 fail the readback on `ahb_hreadyout` hold,
  on the safe side by 16.5 ps at SS and 7.3 ps at FF (runs handoff-a0-6 and
  handoff-b0-5) and by 10.2 ps at TT (run handoff-tt-1), because the model
  writer times joint inputs as switching together. The grade's and A1's
  views pass (runs handoff-g1000-3 and handoff-a1-1).
- Global route leaves gcell edges one track over: one in A0 at the keep-out
  (run flow-run18), and three on M4 in the grade's base with spares, at the
  keep-out's east edge near (70, 49) um (run signoff-g1000-2). Detailed
  routing ends with no violation.
- The bank view has one typical corner, so paths through the banks are
  estimates in sign-off.
- A0 has 18,336 markers of rules that stock blocks also break (run
  flow-run18), 742 of them V7.M8.AUX.2, which every cut under a wider M8
  strap breaks, and the grade has 17,940.
- The grade's two extra M7 pairs on each bank column take about 100 of the
  2,497 M7 tracks (4%).
- The rtl check of B0's sign-off rests 7 of 19,456 compare points on random
  cycles, and only the ECO's own proof from the reset decides them in full.
- ECO 2 of B0 leaves 9 of its 300 cells (run clean-12).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

For A0 and the speed grade it runs the sign-off's lock and design checks,
synthesis, placement, early sign-off on the placed DEF and the target check,
which must also fail on a moved outline (for A0 also on a moved keep-out).
For A0 it adds the testbench, coverage, mutants, the reference model's
self-test and the equivalence of the placed netlist with the RTL, for B0
the testbench on the patched sources, and for A1 the sign-off's lock and
design checks and the testbench on its patched sources. For the grade the
target check must also fail on a smaller spare budget and a shorter reach to
a spare. It ends with a count of passed and failed steps.

`make synth` to `make gds` build the stages of A0 under `build/`, each redone
only when the content of its inputs changes, and `make synth-1000` to `make
gds-1000` those of the grade under `build/g1000`; `make a1-eco` makes A1 on
the grade's routed base under `build/a1`, with its proofs before and after
routing. `make signoff` rebuilds all four from a clean checkout and signs each
off with the project's own checks. `make signoff-a0`, `make signoff-b0`,
`make signoff-1000` and `make signoff-a1` do one, `make a1-bench` and `make
a1-proof` check A1's sources, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make handoff` writes and
reads back the hand-off views, `make paths` prints the paths by class,
`make eco-trials` counts the zero-idiom trials, `make picture` draws the
layout picture and `make bench` runs the testbench alone.

## Tools

The sign-off command `signoff` must be installed on the machine. It is the
project's sign-off, and only its SIGNOFF PASS signs the block off. Synthesis,
place and route, simulation and equivalence use the tools listed, with their
versions and the step that each one runs, in [tools/README.rst](tools/README.rst),
and their scripts and options stand in `tools/`. OpenROAD-flow-scripts with
the ASAP7 platform, KLayout, Verilator and Python 3.11 are needed too.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of `ren`, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | group-level reference model and trace checker |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `grade1000/` | speed grade 1000: design description, SDC by mode, flow settings, make rules |
| `flow/` | floorplan, power grid, pins, regions, scan, clock, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | own checks: four-state reset, scan shift; the report of paths by class |
| `eco/` | revisions B0 and A1: RTL and bench patches, gate modules, ECO and sign-off make rules |
| `doc/` | specification, interface, floorplan and budgets, design review, integration and closure notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`), reset and scan benches |
| `tools/` | tool-specific scripts, options and versions |
