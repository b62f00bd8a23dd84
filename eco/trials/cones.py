#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "eco"))
from netlist import Netlist, read_liberty

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")


def matches(register, pattern):
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), register) is not None


def main():
    parser = argparse.ArgumentParser(description="cells in the fan-in cones of the registers whose inputs a change alters")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True, help="register name patterns, * for any text")
    args = parser.parse_args()

    design = Netlist(args.netlist, read_liberty(args.liberty))
    registers = [name for name, (master, _) in design.cells.items() if SEQUENTIAL.match(master)
                 and any(matches(name.split("$", 1)[0], pattern) for pattern in args.register)]
    if not registers:
        raise SystemExit("cones: no register matches")
    cone = set()
    nets = [design.cells[name][1]["D"][0] for name in registers if "D" in design.cells[name][1]]
    for net in nets:
        driver = design.driver.get(net)
        if driver is None or driver[0] in cone:
            continue
        master, pins = design.cells[driver[0]]
        if SEQUENTIAL.match(master):
            continue
        cone.add(driver[0])
        nets += [bits[0] for pin, bits in pins.items() if design.direction(master, pin) == "input"]
    kinds = {}
    for name in cone:
        kind = re.sub(r"x.*", "", design.cells[name][0])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"registers {len(registers)}, cells in their fan-in cones {len(cone)}")
    print("largest kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:8]))


if __name__ == "__main__":
    main()
