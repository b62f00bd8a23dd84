#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402
from scan_shift import ASSIGN, INSTANCE, PIN, net_name  # noqa: E402

BENCH = "tests/xprop/ren_xprop_tb.sv"
BENCH_TOP = "ren_xprop_tb"
MUTANTS = ("ren_dispatch", "ren_recover")
RESET_PORT = "rst_n"
RESET_SYNC = "u_rst_sync."
CUT_PORT = "dsp_valid[0]"
CONE_DEPTH = 8
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


def make_mutant(name, folder):
    source = ROOT / "rtl" / f"{name}.sv"
    changed, count = re.subn(r"\bif \(rst\)", "if (1'b0)", source.read_text())
    if count == 0:
        raise SystemExit(f"xprop: no reset found in {source} to remove")
    copy = folder / source.name
    copy.write_text(changed)
    print(f"xprop: {count} resets removed in a copy of rtl/{source.name}")
    return {f"rtl/{source.name}": copy}


def output_pins(models):
    outputs = {}
    for match in re.finditer(r"^module (\w+)(.*?)^endmodule", models.read_text(), re.M | re.S):
        pins = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            pins.update(name.strip() for name in declaration.split(","))
        outputs[match.group(1)] = pins
    return outputs


def read_netlist(path, outputs):
    cells, drivers, loads, aliases = {}, {}, defaultdict(list), {}
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for statement in text[text.index(";") + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"xprop: statement not understood in {path}: {statement[:120]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads, aliases


# nets of the clk reset, from the port through buffers, inverters and the
# synchronizer, each with its level while rst_n is high
def reset_tree(cells, loads):
    levels = {RESET_PORT: 1}
    pending = [RESET_PORT]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if BUFFER.match(master) and pin == "A":
                output = pins.get("Y")
                level = levels[net] ^ master.startswith(("INV", "CKINV"))
            elif name.startswith(RESET_SYNC) and pin == "D":
                output = pins.get("QN", pins.get("Q"))
                level = levels[net] ^ ("QN" in pins)
            else:
                continue
            if output and output not in levels:
                levels[output] = level
                pending.append(output)
    return levels


# The flop that drives the port loses the first reset input found in its D
# cone: that pin is tied to the level it has outside reset.
def cut_reset(source, port, folder, models):
    outputs = output_pins(models)
    cells, drivers, loads, aliases = read_netlist(source, outputs)
    levels = reset_tree(cells, loads)
    if len(levels) < 2:
        raise SystemExit(f"xprop: no reset tree from {RESET_PORT} in {source}")
    net = aliases.get(port, port)
    flop = None
    while net in drivers and flop is None:
        name, _ = drivers[net]
        master, pins = cells[name]
        if FLOP.match(master):
            flop = name
        elif BUFFER.match(master) and "A" in pins:
            net = pins["A"]
        else:
            break
    if flop is None:
        raise SystemExit(f"xprop: {port} is not driven by a flop through buffers in {source}")
    victim = None
    pending = deque([(cells[flop][1].get("D"), 0)])
    seen = set()
    while pending and victim is None:
        net, depth = pending.popleft()
        if net is None or net in seen or depth > CONE_DEPTH or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        if FLOP.match(master) or master not in outputs:
            continue
        for pin in sorted(pins):
            if pin in outputs[master]:
                continue
            if pins[pin] in levels:
                victim = (name, master, pin, levels[pins[pin]])
                break
            pending.append((pins[pin], depth + 1))
    if victim is None:
        raise SystemExit(f"xprop: no reset input within {CONE_DEPTH} gates of the D input of {flop}")
    name, master, pin, level = victim
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\((?:[^;]*?))\." + pin + r"\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", re.S)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}(1'b{level})", source.read_text(), count=1)
    if count != 1:
        raise SystemExit(f"xprop: could not tie input {pin} of {name}")
    copy = folder / "cut.v"
    copy.write_text(changed)
    print(f"xprop: input {pin} of {name} ({master}) tied to {level}, the reset of {flop}, which drives {port}, "
          f"in a copy of {source} ({copy})")
    return copy


def file_list(args, folder, swaps):
    design = json.loads((ROOT / "design.json").read_text())
    models = folder / "cells.v"
    cell_models.write_models(models)
    files = [models] + sorted((ROOT / "sim").glob("*.sv"))
    if args.netlist:
        files.append(args.netlist.resolve())
    else:
        for name in design["files"]:
            files.append(swaps.pop(name, ROOT / name))
        if swaps:
            raise SystemExit(f"xprop: no such source to replace: {', '.join(swaps)}")
    files.append(ROOT / BENCH)
    for path in files:
        if not Path(path).is_file():
            raise SystemExit(f"xprop: missing file {path}")
    listing = folder / f"{BENCH_TOP}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing, design["top"]


class Run:
    def __init__(self, name, status, text, log):
        self.name = name
        self.status = status
        self.lines = text.splitlines()
        self.log = log
        self.reports = [line for line in self.lines if "XPROP" in line]
        found = [line.split()[-1] for line in self.lines if line.startswith("XPROP signature ")]
        self.signature = found[-1] if found else None
        self.unknown = [line for line in self.lines if re.search(r"XPROP \S.* unknown at \d+ samples", line)]

    def problems(self):
        problems = []
        if self.status is None:
            problems.append("the simulation timed out")
        elif self.status != 0:
            problems.append(f"the simulator ended with status {self.status}")
        if not any(line.strip().endswith("XPROP PASS") for line in self.lines):
            problems.append("no XPROP PASS line")
        if any("XPROP FAIL" in line for line in self.lines):
            problems.append("the bench reported XPROP FAIL")
        if self.signature is None:
            problems.append("no signature")
        return problems


def simulate(args, folder, listing, name, extra):
    kind = "gates" if args.netlist else "rtl"
    log = folder / f"{name}.log"
    command = [str(ROOT / "tools" / "simulate.sh"), str(listing), BENCH_TOP, kind] + extra
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return Run(name, status, log.read_text(errors="replace"), log)


def main():
    parser = argparse.ArgumentParser(description="reset check of ren from an unknown start")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the RTL file SOURCE")
    parser.add_argument("--mutant", nargs="?", const=MUTANTS[0], choices=MUTANTS,
                        help="run on a copy of the RTL file without its resets, which must fail")
    parser.add_argument("--cut-reset", nargs="?", const=CUT_PORT, metavar="PORT",
                        help="run on a copy of the netlist with the reset of the flop that drives PORT tied off, "
                             "which must fail")
    parser.add_argument("--starts", type=int, default=8, help="random start states after the four-state run")
    parser.add_argument("--out", type=Path, help="working folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    name = (f"xprop-{args.mutant}" if args.mutant else "xprop-cut-reset" if args.cut_reset
            else "xprop-netlist" if args.netlist else "xprop")
    folder = (args.out or ROOT / "build" / "checks" / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if args.netlist and not args.netlist.is_file():
        print(f"xprop: FAIL, no netlist {args.netlist}")
        return 1
    if args.cut_reset and not args.netlist:
        print("xprop: FAIL, --cut-reset needs --netlist")
        return 1
    if args.cut_reset:
        models = folder / "cells.v"
        cell_models.write_models(models)
        args.netlist = cut_reset(args.netlist.resolve(), args.cut_reset, folder, models)

    swaps = {}
    for item in args.replace:
        source, _, copy = item.partition("=")
        swaps[source] = Path(copy).resolve()
    if args.mutant:
        swaps.update(make_mutant(args.mutant, folder))
    if swaps and args.netlist:
        print("xprop: FAIL, RTL files cannot be replaced in a netlist run")
        return 1
    listing, top = file_list(args, folder, swaps)

    # four states from all X, then two states from random values
    runs = [simulate(args, folder, listing, "four-state", [])]
    for seed in range(1, args.starts + 1):
        runs.append(simulate(args, folder, listing, f"start-{seed}", [f"--random-start={seed}:{top}"]))

    for line in runs[0].reports[:30]:
        print(line)
    if runs[0].status not in (0, None) and not runs[0].reports:
        for line in runs[0].lines[-20:]:
            print(line)
    failures = []
    passed = [run.signature for run in runs if not run.problems()]
    reference = passed[0] if passed else None
    for run in runs:
        problems = run.problems()
        if not problems and reference and run.signature != reference:
            problems.append(f"outputs differ from the runs with signature {reference}")
        print(f"xprop: {run.name}: {'; '.join(problems) if problems else 'pass'} (signature {run.signature})")
        if problems:
            failures.append(run)
    subject = args.netlist or "RTL"

    # a mutant counts as found by the bench, never by a failed build
    if args.mutant or args.cut_reset:
        found = [run for run in failures if run.signature is not None and run.status is not None]
        copy = f"the copy of {args.mutant} without resets" if args.mutant else "the netlist copy with the reset tied off"
        if found:
            print(f"xprop: PASS, the bench failed {len(found)} of {len(runs)} runs of {copy}")
            return 0
        print(f"xprop: FAIL, no run of {copy} failed in the bench")
        return 1
    if failures:
        print(f"xprop: FAIL on {subject}, {len(failures)} of {len(runs)} runs (logs in {folder})")
        return 1
    print(f"xprop: PASS on {subject}, {len(runs)} runs (logs in {folder})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
