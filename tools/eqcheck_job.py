#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def remove_ports(text, ports):
    for port in ports:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("eqcheck_job: no module header in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"eqcheck_job: no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "", 1) + port + ";", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--golden-x", choices=["free", "dont_care", "findings"], default="findings",
                        help="findings: dont_care where the reference's findings name x, undriven or case pragmas")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--mutate", action="store_true", help="turn the first AND2 into an OR2")
    parser.add_argument("--reset", action="append", default=[],
                        help="NAME=VALUE: compare both designs from this reset on (mode reset) instead of from any power-up")
    parser.add_argument("--reset-cycles", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its working folder, so every input is copied one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "run.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    shutil.copyfile(args.reference, os.path.join(inputs, "ref.v"))
    golden_x = args.golden_x
    if golden_x == "findings":
        findings = args.reference + ".findings"
        if not os.path.exists(findings):
            sys.exit(f"eqcheck_job: {findings} is missing")
        with open(findings) as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        free_kinds = {"x", "undriven", "full_case", "parallel_case"}
        golden_x = "dont_care" if kinds & free_kinds else "free"
    boxes = args.reference + ".boxes"
    if not os.path.exists(boxes):
        sys.exit(f"eqcheck_job: {boxes} is missing")
    shutil.copyfile(boxes, os.path.join(inputs, "ref.v.boxes"))

    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist = remove_ports(netlist, args.remove_port)
    if args.mutate:
        netlist, count = re.subn(r"\bAND2x2_ASAP7_75t_(\w+)", r"OR2x2_ASAP7_75t_\1", netlist, count=1)
        if not count:
            sys.exit("eqcheck_job: no AND2 to change")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"), symlinks=False)
        hints.append("in/stages")

    libraries = [os.path.realpath(path) for path in args.liberty]
    for path in libraries:
        if not os.path.exists(path):
            sys.exit(f"eqcheck_job: {path} is missing")

    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(libraries)}",
        "mode: reset" if args.reset else "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listing(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.reset:
        values = dict(item.split("=") for item in args.reset)
        lines.append("reset: {" + ", ".join(f"{name}: {value}" for name, value in values.items()) + "}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if hints:
        lines.append(f"hints: {listing(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
