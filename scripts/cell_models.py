#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
SOURCES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
SEQUENTIAL = re.compile(r"^module (DFF|SDF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), ")


def platform_dir():
    default = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    return Path(os.environ.get("PLATFORM_DIR", default))


def model_files(folder):
    files = []
    for group in SOURCES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(f"cell models: expected one {group} model in {folder}, found {len(found)}")
        files.append(found[0])
    # physical cells (taps, fillers, decaps) have empty models
    empty = folder / "empty.v"
    if not empty.is_file():
        raise SystemExit(f"cell models: no {empty}")
    files.append(empty)
    return files


# The kit's flops are primitives that change their outputs in the time step
# of the clock edge, so with zero-delay clock trees and clock gates a flop may
# take its neighbour's new value, depending on the simulator's event order.
# Every register output gets a delay of 20 ps to keep the result independent
# of that order.
def delayed(text):
    lines = []
    sequential = False
    for line in text.splitlines():
        if line.startswith("module "):
            sequential = bool(SEQUENTIAL.match(line))
        elif line.startswith("endmodule"):
            sequential = False
        if sequential:
            line = OUTPUT_BUFFER.sub(r"\1buf #(0.02) (\2, ", line)
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_models(output):
    folder = platform_dir() / "verilog" / "stdcell"
    parts = []
    modules = 0
    for path in model_files(folder):
        text = delayed(path.read_text())
        for flavour in FLAVOURS:
            parts.append(f"// {path.name}, flavour {flavour}\n")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            modules += len(re.findall(r"^module ", text, re.M))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    return modules


def main():
    parser = argparse.ArgumentParser(description="cell models of the kit in every flavour, for simulation")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    modules = write_models(args.output)
    print(f"cell models: {modules} modules in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
