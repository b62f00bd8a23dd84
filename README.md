# Argali-REN

Argali-REN is the rename unit for the vector registers of one core of a
96-core server chip. Each of the 32 architectural registers has a lo and a hi
half, mapped on its own to one of 192 physical halves. The unit takes up to
four decoded ops per cycle, cracks them into up to eight half micro-ops,
renames them in one stage and dispatches them four cycles after they arrive.
Eight history banks keep one record per micro-op, so that a flush can be
undone and a retirement can free the old tag. It is built flat in ASAP7 for
850 MHz at the slow corner (SS, 0.63 V, 100 C), as revision A0.

<img src="doc/images/flow-run14-routed.png" width="360" alt="routed layout of run flow-run14">

## Targets and results

Figures come from the runs named, on the netlist synthesized from commit
edd005a (the RTL freeze) at `NUM_CKPT` = 3. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 850 MHz (1.176 ns) at SS | setup slack +38.7 ps at SS | signoff-full on flow-run14 |
| clock `hclk` | 400 MHz, asynchronous | met in the same run | signoff-full on flow-run14 |
| hold | met at SS and FF, 8 ps uncertainty | +15.3 ps at FF, +38.5 ps at SS | signoff-full on flow-run14 |
| scan shift mode | 10 ns | setup +795.7 ps, hold +15.3 ps | signoff-full on flow-run14 |
| cells | about 50,000 | 50,563 logic cells (50,798 in all) | synth-ckpt3 |
| checkpoints | 2 to 6, planned 4 | 3, nearest 50,000 cells | synth-ckpt3 |
| outline | 1.6:1, 46% start | 159.8 x 99.9 um core, 46.0% at the floorplan, 56.0% routed | flow-run14 |
| keep-out | 12 x 12 um, 40% from west | no cell, rail or M1 to M4 wire inside it | flow-run14 |
| SLVT share | at most 35% of cells | 7.3% | flow-run14 |
| signal layers | M1 to M7 | M2 to M7 | signoff-full on flow-run14 |
| static IR drop | within 3% per rail | **7.7% VDD, 7.1% VSS (open)** | signoff-full on flow-run14 |
| throughput | 8 half micro-ops per cycle | 8.0 | signoff-full, bench `test=workload` |
| rename latency | at most 5 cycles | 4 | signoff-full, bench `test=workload` |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS pass | signoff-full on flow-run14 |
| coverage | 90% of lines and branches | 99.1% and 98.7% | signoff-full on flow-run14 |
| mutants | 85%, and 70% in control logic | 96.7% and 95.0% | signoff-full on flow-run14 |
| clock skew | port registers within 5% or 30 ps | 15.8 ps at the ports, 27.0 ps overall | signoff-full on flow-run14 |

The layout of run flow-run14 was built from commit 232b4f6 and signed off in
run signoff-full (`runs/signoff-full.rst`), which passed 27 checks and failed
`ir` alone.

## Status

Revision A0 is routed and goes through GDS, but it is **not signed off**:
the last whole sign-off ends SIGNOFF FAIL on the static supply drop alone.
The RTL is frozen at commit edd005a.

Closed: function (testbench, gate simulation, coverage, mutants), equivalence
of the final netlist with the synthesized one and with the RTL, structure,
crossings, timing in both modes at SS, TT and FF, clocks, electrical rules,
placement, routing, DRC, LVS, the throughput and latency goals, the scan shift
simulation through all nine chains, and the floorplan target check on the
placed design.

Open, each listed in `signoff/pending`:

- `ir`: 7.7% on VDD and 7.1% on VSS at the east banks, against 3%. Sign-off
  takes 6.2 mW per bank (the kit view's 4.7 mW plus the 1.5 mW that the
  specification's limit adds), where the requirements assume 1.5 mW per bank
  in all, so the limit may overstate the banks' current. This was not
  measured at 1.5 mW per bank.
- The four-state reset simulation passes on the RTL and fails on the
  synthesized netlist, because the AHB-Lite slave's capture flag has no reset
  by design and the bench feeds `ahb_hready` back from `ahb_hreadyout`.

Other weaknesses found and not yet mended: global route leaves 5 gcell edges
one track over capacity around the keep-out (detailed route then ends with no
violation); the final DEF keeps no routing blockage over the keep-out, so the
target check's keep-out item fails on it while a trace of the routed wires
finds nothing on M1 to M4 inside the box; the regions are used as fences for
the first global placement only. Revision B0 (allocation reserve and zero
idiom) has not been started, and the hand-off views are not built yet.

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
`make signoff` rebuilds the layout from a clean checkout and runs the whole
sign-off. `make bench` runs the testbench alone.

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
