# Argali-REN

Argali-REN is the rename unit for the vector registers of one core of a
96-core server chip. Each of the 32 architectural registers has a lo and a hi
half, mapped on its own to one of 192 physical halves. The unit takes up to
four decoded ops per cycle, cracks them into up to eight half micro-ops,
renames them in one stage and dispatches them four cycles after they arrive.
Eight history banks keep one record per micro-op, so that a flush can be
undone and a retirement can free the old tag. It is built flat in ASAP7 for
850 MHz at the slow corner (SS, 0.63 V, 100 C). Revision A0 is the base, and
revision B0 adds an allocation reserve and a zero idiom as functional ECOs on
the routed A0 layout. The speed grade 1000 (`ren_1000`) builds A0's RTL for
1.0 GHz at the same corner, in A0's outline, as a drop-in for the same slot.

<img src="doc/images/signoff-a0-final-layout.png" width="360" alt="final A0 layout of run signoff-a0-final: cells shaded by unit, the eight banks on the west and east edges, the keep-out and the pins">

The picture shows the final A0 layout of run signoff-a0-final (`make picture`)
with the cells shaded by unit and no wires, supply grid or fill. Registers
take their unit from their instance name, and every other cell the unit of
most of its loads, or else of most of its drivers. The eight banks are the
hatched dark red boxes on the west and east edges, with their soft placement
blockages beside them, the hatched square left of centre is the keep-out, and
the white combs on the die edges are the pins. Colours: orange `u_map`, gold
`u_rename`, lime green `u_free`, dark violet `u_ckpt`, spring green
`u_decode`, crimson `u_csr`, cyan `u_commit`, sky blue `u_ahb`, blue
`u_dispatch`, yellow-green `u_recover`, orchid `u_log`, magenta `u_cdc`.

<img src="doc/images/clean-12-b0-eco-layout.png" width="360" alt="the cells that the two B0 ECOs added, alone on the outline of the B0 layout of run clean-12">

The second picture shows revision B0's layout of run clean-12 (`make picture
PICTURE_RUN=clean-12-b0-eco PICTURE_DEF=build/b0/flow/ren_final.def
PICTURE_ONLY='eco*'`) with only the cells that the ECOs added: blue the 25 of
the reserve (eco1), salmon the 290 of the zero idiom (eco2; its 291st, a tie
cell, is not drawn), beside the banks, the keep-out and the pins. Every other
cell stands where it stands in A0.

<img src="doc/images/signoff-g1000-layout.png" width="360" alt="final layout of the speed grade 1000 of run signoff-g1000, cells shaded by unit">

The third picture shows the final layout of the speed grade of run
signoff-g1000 (`make picture GRADE=1000 PICTURE_RUN=signoff-g1000`), shaded as
the first. Its floorplan is A0's, and timing repair and the clock tree placed
its cells anew for 1.0 GHz.

## Targets and results

Both revisions' figures come from run clean-12: `make gds` and then `make
signoff` from a clean checkout of commit 04ec284 into an empty build folder.
Run clean-13 (commit f568d93) gave the same layouts and figures.
It rebuilt A0 from its RTL (the netlist frozen at commit 12c9aa1), ran both
ECOs on its database and signed off both revisions with the project's own
checks. A0's figures equal those of run signoff-a0-final. B0's layout differs
from that of run clean-11, because the ECO stage now keeps every start cell
locked through its timing repair (runs/eco-b0.rst, run eco2-c). Run records
are in `runs/`.

| target | specification | A0 measured | B0 measured | grade 1000 measured |
|---|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS; the grade 1.0 GHz (1.000 ns) | setup slack +43.0 ps at SS | +30.3 ps at SS | +24.6 ps at SS |
| clock `hclk` | 400 MHz, asynchronous | met in the same run | met in the same run | met in the same run |
| hold | met at SS and FF, 8 ps uncertainty | +11.1 ps at FF, +34.8 ps at SS | +9.3 ps at FF, +34.8 ps at SS | +12.6 ps at FF, +27.9 ps at SS |
| scan shift mode | 10 ns | setup +666 ps, hold +11.1 ps | setup +666 ps, hold +9.3 ps | setup +548.7 ps, hold +12.6 ps |
| port budgets | 530, 645, 590 ps outside, at both speeds | met | met | met; ROB inputs closest, +24.6 ps |
| cells | about 50,000 | 50,274 logic cells (50,497 in all) | 50,397 logic cells (50,675 in all) | 50,638 logic cells (50,877 in all) |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells (run synth-ckpt3) | 3 | 3 |
| outline | 1.6:1, 46% start, die at most 17,109 um2; the grade in A0's outline, 17,108 to 17,109 um2 | 159.84 x 99.90 um core, 45.9% at the floorplan, die 17,108.8 um2 | the same | A0's core, 46.03% at the floorplan (its own figure), die 17,108.8 um2 |
| keep-out | 12 x 12 um, 40% from west | no cell, row, supply via or M1 to M4 wire inside, blockage in the final DEF | the same | the same |
| SLVT share | at most 35% of cells | 9.1% of the final cells | 9.1% | 16.7% of 67,455 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | within 3% per rail; banks 1.5 mW, the grade 1.77 mW | 2.54% VDD, 2.36% VSS | 2.54% VDD, 2.36% VSS | 2.24% VDD, 2.05% VSS, with three M7 pairs over each bank column |
| power | no target; the workload's activity at SS | 62.2 mW | 62.5 mW | 72.9 mW |
| throughput | 8 half micro-ops per cycle | 8.0 (bench `test=workload`) | 8.0, also with 10% and 50% of ops marked as zero idioms (run workload-zero) | 8.0 |
| rename latency | at most 5 cycles | 4 (bench `test=workload`) | 4 | 4 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass | 0 violations, LVS pass |
| coverage | 90% of lines and branches | 99.7% and 99.0% | 99.7% and 99.4% | 99.7% and 99.7% |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | 96.7% and 95.0% | 96.7% and 95.0% |
| clock skew | port registers within 5% or 30 ps | 24.7 ps at the ports, 38.7 ps overall | 25.3 ps at the ports, 39.5 ps overall | 12.6 ps at the ports, 21.3 ps overall |
| ECO size | at most 300 cells added or moved per ECO | -- | 25 (reserve) and 291 (zero idiom), 316 in all (goal 600) | -- |
| frozen netlist | A0 cells kept | -- | frozen, equiv and rtl passed | -- |
| zero idiom | every marked op | -- | last op of a group only, not met (450 cells needed, run eco2-trials) | -- |

The grade's figures come from run signoff-g1000 (`make signoff-1000
SIGNOFF_FLAGS=--record` on commit 3536dfb), with the path classes of `make
paths GRADE=1000` on its layout (doc/closure_g1000.rst). Run clean-13 rebuilt
the same layout and gave the same figures.

## Status

Release 1.3 ships revisions A0 and B0 and the speed grade 1000. Run clean-13
(`make gds` and then `make signoff` from a clean checkout of commit f568d93
into an empty build folder) rebuilt all three and signed each off with the
project's own checks beside it. A0's and B0's layouts are those of release
1.2, byte for byte, with the same figures. On the same checkout and layouts,
`signoff run ... --release` ended `SIGNOFF PASS ren: 29 passed` (run
release-a0-13), `SIGNOFF PASS ren_b0: 30 passed` (run release-b0-13) and
`SIGNOFF PASS ren_1000: 29 passed` (run release-g1000-13)
(runs/release-13.rst). Releases 1.2 (commit 04ec284), 1.1 (commit 7f5d0ee)
and 1.0 (A0 alone, commit 12c9aa1) came before. The hand-off views of all
three were built from the layouts of run clean-13 and read back at SS, TT
and FF (runs handoff-a0-6, handoff-b0-5 and handoff-g1000-2). A0's and B0's
views are those of release 1.2, and their Liberty readback fails only on one
pessimistic figure, listed under Open. The grade's views pass every readback.

The speed grade 1000 is signed off: run clean-13 ended `SIGNOFF PASS
ren_1000: 29 passed`, with the record check holding its figures to those of
run signoff-g1000, and its own checks passed (the four-state reset
simulation on its final and synthesized netlists, scan shift through all
nine chains, and the target check on its placed and final DEF with its
utilization in the frozen outline). It is the A0 RTL synthesized for 1.0 ns
and laid out by the A0 flow, with three M7 pairs over each bank column to
hold the drop at its 73 mW (doc/closure_g1000.rst, runs g1000-trial,
ir-study and g1000-1). No RTL change, ECO or second attempt was needed.

Revision A0 is signed off: runs clean-12 and clean-13 ended `SIGNOFF PASS ren: 29 passed`,
as run signoff-a0-final (commit 12c9aa1) did, and the project's own checks
passed in the same run (scan shift through all nine chains, the target check
on the placed and the final DEF, and the four-state reset simulation on the
RTL and the netlist). The netlist is frozen at commit 12c9aa1 (doc/spec.rst,
section Netlist freeze).

Revision B0 is signed off: runs clean-12 and clean-13 ended `SIGNOFF PASS ren_b0: 30
passed`, with frozen, equiv, rtl and record passing. The project's own checks
on B0 passed on the same layouts: the four-state reset simulation on the RTL,
on the ECO 2 netlist that goes to GDS and on the resynthesized netlist, with
a copy of the ECO netlist whose reset is tied off failing as it must, scan
shift through every chain, the target check on the final DEF, each ECO's
count, and the proof that rejects a reserve gate with one threshold off by
one. Its two changes are functional ECOs on the A0 database that make
rebuilds at the netlist freeze, each a small gate list spliced into the
frozen netlist by register and net names and proved equal to its patched
sources before layout (runs/eco-b0.rst, doc/closure_b0.rst). Fire rule 8
reads registers alone, and only the last op of a group is renamed as a zero
idiom, which misses a requirement (Open, and doc/spec.rst, section Revision
B0).

| ECO | added | moved | removed | resized | setup, hold (router) | proof | run |
|---|---|---|---|---|---|---|---|
| reserve (eco1) | 25 | 0 | 0 | 0 | +10.3 ps, +16.3 ps | equivalent before and after routing | clean-12 |
| zero idiom (eco2) | 291 | 0 | 0 | 0 | +8.2 ps, +17.0 ps | equivalent from the reset, before and after routing | clean-12 |

The counts come from each ECO's own stage in run clean-12 (as in runs eco1-c
and eco2-d) and are held to 300 cells added or moved by the target check.
Every start cell stays locked through the stage, and a start cell that moves
stops it. The router's slack in the table is its own estimate; the sign-off
figures are those above. The rtl check of the sign-off rests 7 of 19,456
compare points (bits of the free count) on random cycles; the ECO's own proof
from the reset covers them in full.

Open:

- B0 renames a marked op as a zero idiom only when it is the last valid op of
  its group, against the requirement that every marked op is one. Three
  methods for every op were counted (run eco2-trials, `make eco-trials`,
  runs/eco-b0.rst): the pick register expanded in front of renaming needs 450
  cells before timing repair and is proved equal to its RTL, registered zero
  marks 799 gates and 24 flops, and the cones of a resynthesis 16,015, each
  above the 300 of one ECO. The row `zero_idiom` of `signoff/pending` and
  design review finding B9 record it. The rate stays 8.0 half micro-ops a
  cycle with 10% and 50% of the ops marked (run workload-zero).
- A0's and B0's Liberty readback fails on `ahb_hreadyout` hold, 16.5 ps at SS and 7.3
  ps at FF on the safe side, because the model writer times joint inputs as
  switching together (`signoff/pending`, runs/handoff.rst). At TT it fails
  on the same figure by 10.2 ps (run handoff-tt-1). The grade's views pass
  the readback at all three corners (run handoff-g1000-1).
- Global route leaves one gcell edge one track over at the keep-out before
  detailed routing, which ends with no violation, in A0 (runs/flow-run18.rst)
  and in the grade, where it lies just west of the keep-out at (59.3, 53.6)
  um (run g1000-1).
- Markers of rules that stock blocks also break: 18,336 in A0, 742 of them
  V7.M8.AUX.2, which every cut under a wider M8 strap breaks, and 17,940 in
  the grade.
- The grade's two extra M7 pairs on each bank column take about 100 of the
  2,497 M7 tracks across the core (4%), over the bank columns.
- B0: the sign-off's rtl check rests 7 of 19,456 compare points on random
  cycles, decided in full only by the ECO's own proof from the reset.
- B0: ECO 2 leaves 9 of its 300 cells.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the testbench of revision B0 on the patched
sources, the reference model's self-test, synthesis, the flow through global
placement with its checks, the equivalence of the placed netlist with the
RTL, early sign-off on the placed DEF and the floorplan target check. For the
speed grade it runs the lock and design checks of `signoff/ren_1000.toml`,
the grade's synthesis and placement, early sign-off on its placed DEF and its
target check, which must fail on a moved outline. It ends with a count of
passed and failed steps.

`make synth`, `make place`, `make route` and `make gds` build the stages of
A0 under `build/`, each redone only when the content of its inputs changes.
`make synth-1000` to `make gds-1000` build the speed grade the same way, from
`grade1000/` into `build/g1000` (the Makefile's rules with `GRADE=1000`).
`make signoff` rebuilds all three configurations from a clean checkout: A0 to
GDS, then B0 by its two ECOs on the A0 database, then the grade to GDS, and
runs the whole sign-off of each (`signoff/ren.toml`, `signoff/ren_b0.toml`,
`signoff/ren_1000.toml`) and the project's own checks: the four-state reset
simulation on the RTL and on the synthesized netlist (for B0 also on the ECO
netlist that goes to GDS, for the grade on its final netlist), the scan shift
simulation through every chain, and the floorplan target check on the placed
and the final DEF. `make signoff-a0`, `make signoff-b0` and `make
signoff-1000` run one configuration, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make paths` (with `GRADE=1000` for the grade) prints the
worst path of each class from a sign-off run's extracted layout.
`make handoff` writes the hand-off views of both revisions and of the speed
grade (`handoff-a0`, `handoff-b0`, `handoff-g1000`) under `build/handoff/`
and reads them back, the Liberty views at SS, TT and FF. `make
handoff-bad-a0` (or `-b0`, `-g1000`) shows the readback failing on a view
with one arc made optimistic, and `make handoff-joint-a0` (or `-b0`) runs the
joint-input probe of the Liberty views. `make eco-trials` counts the trials
of the zero idiom on every op. `make picture` draws the README's layout
picture. `make bench` runs the testbench alone.

## Tools

The sign-off command `signoff` must be installed: it is the project's
sign-off, and only its SIGNOFF PASS signs the block off. Synthesis, place and
route, simulation and equivalence use the tools listed, with their versions
and the step that each one runs, in `tools/README.rst`. OpenROAD-flow-scripts
with the ASAP7 platform, KLayout, Verilator and Python 3.11 are needed too.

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
| `eco/` | revision B0: RTL and bench patches, ECO and sign-off make rules |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`), reset and scan benches |
| `tools/` | tool-specific scripts, options and versions |
