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
registered form, by rewiring spares in metal alone. The compact derivative
(`ren_compact`) builds A0's RTL, unchanged, at 850 MHz in the core's compact
slot, 16% smaller than A0's. Revision C0 (`ren_c0`) takes B0's two changes
into the RTL, with the zero idiom on every marked op wherever it stands in its
group, and is synthesized, placed and routed anew in A0's slot with spare
cells for later metal-only fixes. Every layout takes a mend of the commit
stage, so that a retire that names the last retired record again moves
nothing, as an ECO of twelve cells on its routed database, which keeps A0's
netlist frozen.

<img src="doc/images/clean-19-a0-layout.png" width="300" alt="final A0 layout of run clean-19, cells shaded by unit">

The picture is the final A0 layout of run clean-19 (`make picture
PICTURE_RUN=clean-19-a0`, drawn from a final DEF byte-identical to
clean-19's), with cells shaded by unit, the banks on the west and east edges
and the keep-out left of centre. The colour key is in
[Closure of revision A0](doc/closure_a0.rst), section Layout, and each
configuration's closure note has its own picture.

## Targets and results

All figures come from run clean-19 (commit c12af59), in which every
layout takes the retire mend by ECO, and the SLVT shares from its final DEFs.
The closure notes of [A0](doc/closure_a0.rst), [B0](doc/closure_b0.rst), [the
grade](doc/closure_g1000.rst), [A1](doc/closure_a1.rst), [the compact
derivative](doc/closure_compact.rst) and [C0](doc/closure_c0.rst) tell how
they were reached, and
[runs/](runs/README.rst) holds a record of every run.

| target | specification | A0 | B0 | grade 1000 | grade A1 | compact | C0 |
|---|---|---|---|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS, the grade 1.0 GHz (1.000 ns) | setup +43.0 ps at SS | +31.7 ps | +23.7 ps, from `rob_ret_idx` through the retire ECO | +23.7 ps | +45.9 ps | +55.7 ps |
| clock `hclk` | 400 MHz, asynchronous | met | met | met | met | met | met |
| hold | met at SS and FF, 8 ps uncertainty | +11.1 ps at FF, +34.9 ps at SS | +9.2 ps at FF, +34.8 ps at SS | +15.2 ps at FF, +35.5 ps at SS | +15.2 ps at FF, +35.5 ps at SS | +8.5 ps at FF, +33.2 ps at SS | +13.7 ps at FF, +26.9 ps at SS |
| scan shift mode | 10 ns | setup +666.5 ps, hold +11.1 ps | setup +666.3 ps, hold +9.2 ps | setup +534.3 ps, hold +15.2 ps | setup +534.3 ps, hold +15.2 ps | setup +891.7 ps, hold +8.5 ps | setup +779.7 ps, hold +13.7 ps |
| port budgets | 530, 645, 590 ps outside, at both speeds | met | met | met, ROB inputs closest at +23.7 ps | met | met | met |
| cells | about 50,000 | the RTL's synthesis: 50,635 logic cells (50,843 in all); the layout holds A0's frozen netlist and the 12 cells of the retire ECO | B0's synthesis: 50,449 logic cells (50,685 in all) | the RTL's synthesis at 1 GHz: 50,950 (51,178); the layout holds the grade's netlist, 414 spares and the 12 ECO cells | the grade's cells with the retire ECO, 21 spares used | A0's netlist and 12 ECO cells (sign-off counts A0's synthesis of the RTL) | C0's synthesis of its sources: 49,743 logic cells (49,950 in all); the layout holds C0's netlist from the sources before the mend, 612 spares and the 12 ECO cells |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells (run synth-ckpt3) | 3 | 3 | 3 | 3 | 3 |
| outline | 1.6:1, 46% start, die at most 17,109 um2, the grade in A0's outline (17,108 to 17,109 um2), the compact slot 14,399 to 14,400 um2 | 159.84 x 99.90 um core, 45.9% at the floorplan, die 17,108.8 um2 | as A0 | A0's core, 46.03% at the floorplan, die 17,108.8 um2 | as the grade | 145.908 x 91.53 um core, 54.83% at the floorplan (55% start), die 14,399.4 um2 | A0's core, 45.77% at the floorplan, die 17,108.8 um2 |
| keep-out | 12 x 12 um, 40% from west | no cell, row, supply via or M1 to M4 wire inside, blockage kept in the final DEF | as A0 | as A0 | as A0 | as A0, at (60.523, 47.925) um | as A0 |
| SLVT share | at most 35% of cells | 9.1% of 65,097 final cells | 9.2% of 65,410 | 18.8% of 67,184 | as the grade | 8.0% of 63,979 | 9.1% of 65,099 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | within 3% per rail, banks 1.5 mW, the grade 1.77 mW | 2.54% VDD, 2.36% VSS | 2.54% VDD, 2.36% VSS | 2.24% VDD, 2.06% VSS | 2.24% VDD, 2.06% VSS | 1.56% VDD, 1.56% VSS | 2.54% VDD, 2.37% VSS |
| power | no target, the workload's activity at SS | 62.2 mW | 62.5 mW | 72.8 mW | 72.8 mW | 61.9 mW | 62.4 mW |
| throughput | 8 half micro-ops per cycle | 8.0 (bench `test=workload`) | 8.0, also with 10% and 50% of ops zero idioms (run workload-zero) | 8.0 | 8.0, with the ROB at 6 cycles | 8.0 | 8.0, also with 0% and 50% of ops zero idioms in any position |
| rename latency | at most 5 cycles | 4 (bench `test=workload`) | 4 | 4 | 4 | 4 | 4 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| coverage | 90% of lines and branches | 99.7% and 99.0% | 99.7% and 99.4% | 99.7% and 99.7% | 99.7% and 99.7% | 99.7% and 99.0% | 99.7% and 99.4% |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% |
| clock skew | port registers within 5% or 30 ps | 24.7 ps at the ports, 38.7 ps overall | 25.3 ps at the ports, 39.5 ps overall | 15.1 ps at the ports, 26.1 ps overall | 15.1 ps at the ports, 26.0 ps overall | 18.6 ps at the ports, 30.5 ps overall | 15.0 ps at the ports, 24.8 ps overall |
| ECO size | at most 300 cells added or moved per ECO | 12 cells added (retire mend) | 26 (reserve) and 287 (zero idiom) on A0 with the retire mend, 313 in all (goal 600) | 12 (retire mend) | metal only on the grade with the retire mend: no cell added, moved, removed or resized | 12 (retire mend) | 12 (retire mend) |
| frozen netlist | A0 cells kept | laid out from the sources before the retire mend, which goes in by ECO | frozen on A0 with the retire mend, equiv and rtl passed | -- | frozen on the base; 95 nets rerouted against 54 touched, not met | -- | -- |
| zero idiom | every marked op | -- | last op of a group only, not met (450 cells needed, run eco2-trials) | -- | -- | -- | every marked op, met |

## Status

The layouts are those of run clean-19: `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit c12af59 into an empty build folder beside the
project, so that the lock was checked, with no commit made to that checkout
([runs/clean-19.rst](runs/clean-19.rst)). It brings the retire mend, the hold
check of `scan_en` into the `hclk` flops and the corrected reset waivers into
every configuration ([runs/retire.rst](runs/retire.rst)). Release 1.6 (run
clean-16-2, [runs/release-16.rst](runs/release-16.rst)) is the last release:
`signoff run --release` has not been run on the layouts of clean-19.

- A0 (`ren`): SIGNOFF PASS, 28 passed (run clean-19), with its own checks.
- B0 (`ren_b0`): SIGNOFF PASS, 29 passed (run clean-19), frozen on A0 with the retire mend, 313 ECO cells of the 600 allowed, with its own checks.
- Speed grade 1000 (`ren_1000`): SIGNOFF PASS, 28 passed (run clean-19), with its own checks.
- Grade A1 (`ren_1000_a1`): SIGNOFF OPEN, 28 passed, open: goals (run clean-19), not signed off: its listed goal on rerouted nets, now 95 against 54. Its own checks passed but its listed splice-mutant proof, INCONCLUSIVE at the end of its budget as in releases 1.5 and 1.6 ([clean-19](runs/clean-19.rst)).
- Compact derivative (`ren_compact`): SIGNOFF PASS, 28 passed (run clean-19), with its own checks.
- Revision C0 (`ren_c0`): SIGNOFF PASS, 28 passed (run clean-19). Of its own checks, the proof of its final netlist against C0's sources ended INCONCLUSIVE there, guided by the synthesis of the layout's sources; guided by the synthesis of C0's sources as they stand (commit f584285) it ends EQUIVALENT on the same netlist (run c0-equiv-final-19). Its other own checks passed (targets 29 of 29, four-state reset, scan shift, proof of the synthesized netlist).

The hand-off views of all six layouts were written and read back in run
handoff-19, on the working tree at commit c12af59 with final DEFs
byte-identical to clean-19's: the LEF readback passed for all six, and the
Liberty readback compared 1,476 port figures at each of SS, TT and FF, none
beyond 5 ps for the grade, A1, the derivative and C0 (largest 4.4 ps, C0's
`ahb_hresp` hold at SS), and one beyond for A0 and B0, the listed
`ahb_hreadyout` hold.

Open items, each with its detail in the closure note named:

- A1 misses its goal on rerouted nets, 95 against 54 in run clean-19 (90 before the retire mend) (tb/pending `ren_1000_a1:goals:a1_nets_rerouted*`; [A1](doc/closure_a1.rst)).
- A1's spliced-netlist proof of a threshold one off ends INCONCLUSIVE, so `make signoff-a1` fails (tb/pending `a1_splice_mutant`; [A1](doc/closure_a1.rst)).
- A1's proofs pair its spare flop by a name given in a proof copy, and rule 8's proof assumes a fact of the log ([A1](doc/closure_a1.rst)).
- B0 renames a marked op as a zero idiom only as the last op of its group (tb/pending `zero_idiom`; [B0](doc/closure_b0.rst)); C0 renames every marked op.
- A0's and B0's Liberty views read `ahb_hreadyout` hold 16.5 ps short at SS, on the safe side (tb/pending `handoff_liberty`; [B0](doc/closure_b0.rst)).
- Global route leaves one to three gcell edges one track over at the keep-out in A0, the grade, the derivative and C0, where C0's plan asked for none before detailed routing; detailed routing ends clean ([compact](doc/closure_compact.rst), [C0](doc/closure_c0.rst)).
- A0's final layout has 4 logic cells in the row strips beside the keep-out where the flow cuts the rail; sign-off's grid check and LVS pass, while the drop analysis of the tree's database finds such cells cut off, and C0 and the derivative keep those strips empty ([C0](doc/closure_c0.rst)).
- The derivative's global route is the most crowded: 31.9% of the die above 100% of what detailed routing fills, against 13.8% in A0 ([compact](doc/closure_compact.rst)).
- In the derivative the free list's region, not the lo map's, holds the keep-out's neighbours, unlike the plan, and its hold at FF is +8.5 ps, the smallest margin ([compact](doc/closure_compact.rst)).
- CI took 19 min 52 s of the 20 allowed with four steps at a time beside a sign-off run (run ci19-1, 22 passed; 20 min 40 s with three, ci18-1); it was not timed on an idle machine, where it took 13.5 to 18.2 minutes with three (ci16-3, ci16-4). Its longest step is A0's bench with coverage and mutants, 976 s in ci19-1 ([clean-19](runs/clean-19.rst)).
- The bank view has one typical corner, so paths through the banks are estimates ([A0](doc/closure_a0.rst)).
- DRC markers of rules that stock blocks also break: 18,341 in A0, 18,633 in the grade, 21,919 in the derivative, 17,927 in C0 (run clean-19; [A0](doc/closure_a0.rst)).
- B0's rtl check rests 7 of 19,456 compare points on random cycles; the ECO's own proof from reset decides them ([B0](doc/closure_b0.rst)).
- The release runs (`signoff run --release`) of clean-19's layouts were not made ([clean-19](runs/clean-19.rst)).
- Each layout's netlist is synthesized from the sources before the retire mend and takes the mend by ECO, while sign-off's size check counts the synthesis of the RTL as it stands, so the table's cell counts are of that synthesis ([retire](runs/retire.rst)).
- Found by reasoning and short simulations outside the project's tests, and not covered by them: after a flush at a retired lo record moves the retire pointer back, a flush that names the last retired record lets the recovery walk read all 32 rows and return two lanes' tags twice (the bench accepts that flush, the reference model rejects it), and a retire that names the flushed lo record again is taken as a new retire, because the mend compares with the retire pointer (the model takes it as a retire of nothing, the bench rejects it); the interface specification does not settle which of these the ROB may send ([retire](runs/retire.rst)).

The open list is `tb/pending`: the specification's locked list allows any item
while a derivative is worked, and the project's copy narrows it to the rows
above.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

For A0, the speed grade, the compact derivative and revision C0 it runs the
sign-off's lock and design checks, synthesis, placement, early sign-off on the
placed DEF and the target check, which must also fail on a moved outline (for
A0 and the derivative also on a moved keep-out).
For A0 it adds the testbench, coverage, mutants, the reference model's
self-test and the equivalence of the placed netlist with the sources it is
synthesized from (the RTL before the retire mend), for B0
the testbench on the patched sources, and for A1 the sign-off's lock and
design checks and the testbench on its patched sources. For the grade and C0 the
target check must also fail on a smaller spare budget and a shorter reach to
a spare, and for C0 on a crack cluster short of gates and a fire entry cut
from its tie. For C0 it adds the testbench on its patched sources and the
equivalence of its placed netlist with them, before the retire mend. It ends with a count of passed
and failed steps.

`make synth` to `make gds` build the stages of A0 under `build/`, each redone
only when the content of its inputs changes, `make synth-1000` to `make
gds-1000` those of the grade under `build/g1000`, and `make floorplan-compact`
to `make gds-compact` those of the compact derivative under `build/compact`
(from A0's synthesis; `make grt-compact` stops at global route and `make
placed-drop-compact` gives the drop before routing), and `make synth-c0` to
`make gds-c0` those of revision C0 under `build/c0` from its patched sources
(`make c0-source`, `make bench-c0`, `make placed-drop-c0`, `make
placed-paths-c0`); `make a1-eco` makes A1 on
the grade's routed base under `build/a1`, with its proofs before and after
routing. The layouts' netlists are synthesized from the sources before the
retire mend (`rtl/` with `eco/retire.patch` reversed, under `layout-src` in
each build folder), and each routed database then takes the mend by the ECO
of `eco/retire.mk` (`make retire-eco`, in `build/retire` and the same folder
of each variant), proved before and after routing; B0 and A1 start from
those databases. `make synth-rtl` synthesizes the RTL as it stands, the
netlist that sign-off compares with each layout. `make signoff` rebuilds all six from a clean checkout and signs each
off with the project's own checks, the layouts side by side and one sign-off
run at a time, with each part's log in `build/signoff/parts`. `make
signoff-a0`, `make signoff-b0`, `make signoff-1000`, `make signoff-a1` and
`make signoff-compact` and `make signoff-c0` do one, `make a1-bench` and `make a1-proof` check A1's
sources, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make
handoff` writes and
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
| `tb/` | self-checking top-level testbench, and the list of open items (`tb/pending`) |
| `model/` | group-level reference model and trace checker |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `grade1000/` | speed grade 1000: design description, SDC by mode, flow settings, make rules |
| `compact/` | compact derivative: design description, SDC by mode (A0's, read from `constraints/`), flow settings, make rules |
| `c0/` | revision C0: RTL and bench patches, design description, flow settings, make rules |
| `flow/` | floorplan, power grid, pins, regions, scan, clock, ECO and hand-off scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks: four-state reset, scan shift; the report of paths by class |
| `eco/` | revisions B0 and A1 and the retire mend: RTL and bench patches, gate modules, ECO and sign-off make rules |
| `doc/` | specification, interface, floorplan and budgets, design review, integration and closure notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`), reset and scan benches |
| `tools/` | tool-specific scripts, options and versions |
