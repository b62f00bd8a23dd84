# Argali-REN

Argali-REN is the rename unit for the vector registers of one core of a
96-core server chip. Each of the 32 architectural registers has a lo and a hi
half, mapped on its own to one of 192 physical halves. The unit takes up to
four decoded ops per cycle, cracks them into up to eight half micro-ops,
renames them in one stage and dispatches them four cycles after they arrive.
Eight history banks keep one record per micro-op, so that a flush can be
undone and a retirement can free the old tag. It is built flat in ASAP7 for
850 MHz at the slow corner (SS, 0.63 V, 100 C), as revision A0.

<img src="doc/images/flow-run14-routed.png" width="360" alt="routed layout of run flow-run14, whose placement and routing flow-run16 repeats">

## Targets and results

Figures come from the runs named, on the netlist synthesized from commit
edd005a (the RTL freeze) at `NUM_CKPT` = 3. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS | setup slack +40.9 ps at SS | signoff-full3 on flow-run16 |
| clock `hclk` | 400 MHz, asynchronous | met in the same run | signoff-full3 on flow-run16 |
| hold | met at SS and FF, 8 ps uncertainty | +12.6 ps at FF, +22.0 ps at SS | signoff-full3 on flow-run16 |
| scan shift mode | 10 ns | setup +759.2 ps, hold +12.6 ps | signoff-full3 on flow-run16 |
| cells | about 50,000 | 50,563 logic cells (50,798 in all) | synth-ckpt3 |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells | synth-ckpt3 |
| outline | 1.6:1, 46% start | 159.8 x 99.9 um core, 46.0% at the floorplan, 56.0% routed | flow-run16 |
| keep-out | 12 x 12 um, 40% from west | no cell, rail or M1 to M4 wire inside it | flow-run16 |
| SLVT share | at most 35% of cells | 7.3% | flow-run14 |
| signal layers | M1 to M7 | M2 to M7 | signoff-full3 on flow-run16 |
| static IR drop | within 3% per rail | 2.27% VDD, 2.04% VSS | signoff-full3 on flow-run16 |
| throughput | 8 half micro-ops per cycle | 8.0 | signoff-full3, bench `test=workload` |
| rename latency | at most 5 cycles | 4 | signoff-full3, bench `test=workload` |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | signoff-full3 on flow-run16 |
| coverage | 90% of lines and branches | 99.4% and 98.7% | signoff-full3 |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | signoff-full3 |
| clock skew | port registers within 5% or 30 ps | 14.9 ps at the ports, 26.4 ps overall | signoff-full3 on flow-run16 |

The layout of run flow-run16 was built from the flow scripts of commit
2c3c937 and signed off in run signoff-full3 (`runs/signoff-full.rst`):
SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record not applicable.

## Status

Revision A0 passes the whole sign-off (run signoff-full3: SIGNOFF PASS). The
RTL is frozen at commit edd005a.

Passed in that run: function (testbench, gate simulation, coverage, mutants),
equivalence of the final netlist with the synthesized one and with the RTL,
structure, crossings, timing in both modes at SS, TT and FF, clocks,
electrical rules, placement, grid, power, static drop, routing, DRC, LVS and
the throughput and latency goals. Beside it, the scan shift simulation passes
through all nine chains and the floorplan target check passes on the placed
design.

Open:

- The four-state reset simulation passes on the RTL and fails on the
  synthesized netlist, because the AHB-Lite slave's capture flag has no reset
  by design and the bench feeds `ahb_hready` back from `ahb_hreadyout`. It is
  listed in `signoff/pending` as `xprop-netlist`.
- Sign-off takes 6.2 mW per bank (the kit view's 4.7 mW plus the 1.5 mW that
  the specification's limit adds), where the requirements assume 1.5 mW per
  bank in all. The grid was sized for the larger figure.

Weaknesses found and not yet mended: global route leaves 5 gcell edges one
track over capacity around the keep-out (detailed route then ends with no
violation); the final DEF keeps no routing blockage over the keep-out, so the
target check's keep-out item fails on it while a trace of the routed wires
finds nothing on M1 to M4 inside the box; the scan stitcher's check on the
scan enable stopped one placement (run flow-run15) and is sensitive to small
grid changes; the regions act as fences for the first global placement only;
DRC markers of the rules that stock blocks break rose to 26,476 with the
denser M8 mesh and were not examined. Revision B0 (allocation reserve and
zero idiom) has not been started, and the hand-off views are not built yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the reference model's self-test, synthesis,
the flow through global placement with its checks, the equivalence of the
placed netlist with the RTL, early sign-off on the placed DEF and the
floorplan target check, and ends with a count of passed and failed steps.

`make synth`, `make place`, `make route` and `make gds` build the stages
under `build/`, each redone only when the content of its inputs changes.
`make signoff` rebuilds the layout from a clean checkout, runs the whole
sign-off and then `make checks`, the project's own checks: the four-state
reset simulation on the RTL and on the synthesized netlist, the scan shift
simulation through every chain, and the floorplan target check. `make bench` runs the testbench alone.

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
| `flow/` | floorplan, power grid, pins, regions, scan and clock scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | own checks: four-state reset, scan shift |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs (`cases/`), reset and scan benches |
| `tools/` | tool-specific scripts, options and versions |
