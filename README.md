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
the routed A0 layout.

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

<img src="doc/images/clean-11-b0-eco-layout.png" width="360" alt="the cells that the two B0 ECOs added, alone on the outline of the B0 layout of run clean-11">

The second picture shows revision B0's layout of run clean-11 (`make picture
PICTURE_RUN=clean-11-b0-eco PICTURE_DEF=build/b0/flow/ren_final.def
PICTURE_ONLY='eco*'`) with only the cells that the ECOs added: blue the 25 of
the reserve (eco1), salmon the 285 of the zero idiom (eco2; its 286th, a tie
cell, is not drawn), beside the banks, the keep-out and the pins. Every other
cell stands where it stands in A0.

## Targets and results

Both revisions' figures come from run clean-11: `make gds` and then `make
signoff` from a clean checkout into an empty build folder, on commits
a196261 and 83a80b9, which differ only in the picture script. It rebuilt A0
from its RTL (the netlist frozen at commit 12c9aa1), ran both ECOs on its
database and signed off both revisions with the project's own checks. A0's
figures equal those of run signoff-a0-final, and B0's those of run
signoff-b0c. Run records are in `runs/`.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS | setup slack +43.0 ps at SS | +27.2 ps at SS |
| clock `hclk` | 400 MHz, asynchronous | met in the same run | met in the same run |
| hold | met at SS and FF, 8 ps uncertainty | +11.1 ps at FF, +34.8 ps at SS | +9.7 ps at FF, +34.8 ps at SS |
| scan shift mode | 10 ns | setup +666 ps, hold +11.1 ps | setup +666 ps, hold +9.7 ps |
| cells | about 50,000 | 50,274 logic cells (50,497 in all) | 50,397 logic cells (50,675 in all) |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells (run synth-ckpt3) | 3 |
| outline | 1.6:1, 46% start, die at most 17,109 um2 | 159.84 x 99.90 um core, 45.9% at the floorplan, die 17,108.8 um2 | the same |
| keep-out | 12 x 12 um, 40% from west | no cell, row, supply via or M1 to M4 wire inside, blockage in the final DEF | the same |
| SLVT share | at most 35% of cells | 9.1% of the final cells | 9.1% |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | within 3% per rail | 2.54% VDD, 2.36% VSS | 2.54% VDD, 2.36% VSS |
| power | no target; the workload's activity at SS | 62.2 mW | 62.5 mW |
| throughput | 8 half micro-ops per cycle | 8.0 (bench `test=workload`) | 8.0 |
| rename latency | at most 5 cycles | 4 (bench `test=workload`) | 4 |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | 0 violations, LVS pass |
| coverage | 90% of lines and branches | 99.7% and 99.0% | 99.7% and 99.4% |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | 96.7% and 95.0% |
| clock skew | port registers within 5% or 30 ps | 24.7 ps at the ports, 38.7 ps overall | 25.2 ps at the ports, 39.4 ps overall |
| ECO size | at most 300 cells added or moved per ECO | -- | 25 (reserve) and 286 (zero idiom), 311 in all (goal 600) |
| frozen netlist | A0 cells kept | -- | frozen, equiv and rtl passed |

## Status

Release 1.1 ships revisions A0 and B0. On the layouts of run clean-11,
`signoff run signoff/ren.toml --release` ended `SIGNOFF PASS ren: 29 passed`
(run release-a0-11) and `signoff run signoff/ren_b0.toml --release` ended
`SIGNOFF PASS ren_b0: 30 passed` (run release-b0-11), both on commit 7f5d0ee
(runs/release-11.rst). Release 1.0 shipped A0 alone (run release-a0, commit
12c9aa1). The hand-off views of both revisions build and are read back; the
readback of their Liberty views fails on five port figures, listed under
Open.

Revision A0 is signed off: run clean-11 ended `SIGNOFF PASS ren: 29 passed`,
as run signoff-a0-final (commit 12c9aa1) did, and the project's own checks
passed in the same run (scan shift through all nine chains, the target check
on the placed and the final DEF, and the four-state reset simulation on the
RTL and the netlist). The netlist is frozen at commit 12c9aa1 (doc/spec.rst,
section Netlist freeze).

Revision B0 is signed off: run clean-11 ended `SIGNOFF PASS ren_b0: 30
passed`, with frozen, equiv and rtl passing and its figures held to those of
run signoff-b0c (commit 918fcbf) by the record check. The project's own
checks on B0 (four-state reset on the RTL and the netlist, scan shift through
every chain at B0's lengths, the target check on the final DEF and each ECO's
count) passed on the same layouts, and the proof rejects a reserve gate with
one threshold off by one. Its two changes are functional ECOs on the A0
database that make rebuilds at the netlist freeze, each a small gate list
spliced into the frozen netlist by register and net names and proved equal to
its patched sources before layout (runs/eco-b0.rst, doc/closure_b0.rst).
Fire rule 8 now reads registers alone, and only the last op of a group is
renamed as a zero idiom (doc/spec.rst, section Revision B0).

| ECO | added | moved | removed | resized | setup, hold (router) | proof | run |
|---|---|---|---|---|---|---|---|
| reserve (eco1) | 25 | 0 | 0 | 0 | +8.9 ps, +16.3 ps | equivalent before and after routing | eco1-b, clean-11 |
| zero idiom (eco2) | 286 | 0 | 0 | 0 | +5.6 ps, +16.8 ps | equivalent from the reset, before and after routing | eco2-b, clean-11 |

The counts come from each ECO's own stage, in runs eco1-b and eco2-b and
again in run clean-11 with the same figures, and are held to 300 cells added
or moved by the target check. The router's slack in the table is its own
estimate; the sign-off figures are those above. The rtl check of the
sign-off rests 7 of 19,456 compare points (bits of the free count) on random
cycles; the ECO's own proof from the reset covers them in full.

Open:

- Global route leaves one gcell edge one track over at the keep-out before
  detailed routing, which ends with no violation (runs/flow-run18.rst).
- The Liberty views of the hand-off match the flat block within 1 ps at every
  port but five figures, in both revisions, which the integration notes list
  with their use and cause (runs handoff-a0-3, handoff-b0-2 and
  handoff-joint, runs/handoff.rst). Their readback check still fails on
  those five (`signoff/pending`): four inputs of `dsp_credit`, where the
  model writer drops an arc inside the full adders and the views are up to
  21.0 ps optimistic on setup, and the output `ahb_hreadyout`, where it
  times joint inputs as switching together and the views are 16.5 ps
  pessimistic on hold.
- Markers of rules that stock blocks also break: 18,336, 742 of them
  V7.M8.AUX.2, which every cut under a wider M8 strap breaks.
- B0: the zero idiom is honoured only on the last op of a group, a limit
  that the ECO size set (Argali-REN design review, finding B9).
- B0: the legalizer of the zero-idiom ECO moves one locked start cell, for a
  cause not found; the stage puts it back, so no cell counts as moved.
- B0: the sign-off's rtl check rests 7 of 19,456 compare points on random
  cycles, decided in full only by the ECO's own proof from the reset.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the testbench of revision B0 on the patched
sources, the reference model's self-test, synthesis,
the flow through global placement with its checks, the equivalence of the
placed netlist with the RTL, early sign-off on the placed DEF and the
floorplan target check, and ends with a count of passed and failed steps.

`make synth`, `make place`, `make route` and `make gds` build the stages
under `build/`, each redone only when the content of its inputs changes.
`make signoff` rebuilds both revisions from a clean checkout: A0 to GDS, then
B0 by its two ECOs on the A0 database, and runs the whole sign-off of each
(`signoff/ren.toml`, `signoff/ren_b0.toml`) and the project's own checks: the
four-state reset simulation on the RTL and on the synthesized netlist, the
scan shift simulation through every chain, and the floorplan target check on
the placed and the final DEF. `make signoff-a0` and `make signoff-b0` run one
revision, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
`make handoff` writes the hand-off views of both revisions under
`build/handoff/` and reads them back, and `make handoff-joint-a0` (or `-b0`)
runs the joint-input probe of the Liberty views. `make picture` draws the
README's layout picture. `make bench` runs the testbench alone.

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
| `flow/` | floorplan, power grid, pins, regions, scan, clock, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | own checks: four-state reset, scan shift |
| `eco/` | revision B0: RTL and bench patches, ECO and sign-off make rules |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`), reset and scan benches |
| `tools/` | tool-specific scripts, options and versions |
