#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

BENCH = "tests/xprop/ren_xprop_tb.sv"
BENCH_TOP = "ren_xprop_tb"
MUTANTS = ("ren_dispatch", "ren_recover")


def make_mutant(name, folder):
    source = ROOT / "rtl" / f"{name}.sv"
    changed, count = re.subn(r"\bif \(rst\)", "if (1'b0)", source.read_text())
    if count == 0:
        raise SystemExit(f"xprop: no reset found in {source} to remove")
    copy = folder / source.name
    copy.write_text(changed)
    print(f"xprop: {count} resets removed in a copy of rtl/{source.name}")
    return {f"rtl/{source.name}": copy}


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
    parser.add_argument("--starts", type=int, default=8, help="random start states after the four-state run")
    parser.add_argument("--out", type=Path, help="working folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    name = f"xprop-{args.mutant}" if args.mutant else "xprop-netlist" if args.netlist else "xprop"
    folder = (args.out or ROOT / "build" / "checks" / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if args.netlist and not args.netlist.is_file():
        print(f"xprop: FAIL, no netlist {args.netlist}")
        return 1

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
    if args.mutant:
        found = [run for run in failures if run.signature is not None and run.status is not None]
        if found:
            print(f"xprop: PASS, the bench failed {len(found)} of {len(runs)} runs of the copy without resets")
            return 0
        print(f"xprop: FAIL, no run of the copy of {args.mutant} without resets failed in the bench")
        return 1
    if failures:
        print(f"xprop: FAIL on {subject}, {len(failures)} of {len(runs)} runs (logs in {folder})")
        return 1
    print(f"xprop: PASS on {subject}, {len(runs)} runs (logs in {folder})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
