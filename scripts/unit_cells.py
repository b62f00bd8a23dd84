#!/usr/bin/env python3
"""Counts the cells of flat gate-level netlists of ren by unit.

Registers, clock gates and banks keep their unit in their names. A logic cell
counts to the unit of the nearest register, bank or output port that it feeds,
so a unit's figure holds its registers and the logic in front of them. Spare
cells and the fire entry count apart. Exits with 1 when a netlist cannot be
read, holds no cell or has a cell whose pins cannot be read.
"""

import argparse
import re
import sys
from collections import deque

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata"}
HOLDING = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("fire_entry"):
        return "fire entry"
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "[*]", name.split(".", 1)[0])


def count(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire") or not ("_ASAP7_" in master or HOLDING.match(master)):
            continue
        pins = PIN.findall(body)
        if not pins:
            raise ValueError(f"no pins read for {name}")
        inputs = [net for pin, net in pins if pin not in OUTPUT_PINS and not pin.startswith("rdata")]
        for pin, net in pins:
            if pin in OUTPUT_PINS or pin.startswith("rdata"):
                drivers[net] = name
        cells[name] = (master, inputs)
    if not cells:
        raise ValueError(f"no cell in {path}")
    units = {}
    queue = deque()
    for name in sorted(cells):
        unit = unit_of(name)
        if HOLDING.match(cells[name][0]) or unit in ("spares", "fire entry"):
            units[name] = unit or "top registers"
            queue.append(name)
    if re.search(r"^module\s+\w+\s*\(", text, re.M) is None:
        raise ValueError(f"no module header in {path}")
    for match in re.finditer(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M):
        for net, driver in drivers.items():
            if net == match.group(1) or net.startswith(match.group(1) + "["):
                if driver not in units:
                    units[driver] = "output ports"
                    queue.append(driver)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            driver = drivers.get(net)
            if driver is not None and driver not in units:
                units[driver] = units[name]
                queue.append(driver)
    counts = {}
    for name in cells:
        unit = units.get(name, "feeds nothing")
        counts[unit] = counts.get(unit, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="netlists, the first one the base of the differences")
    parser.add_argument("--names", nargs="+", help="column names, one per netlist")
    args = parser.parse_args()
    names = args.names or args.netlists
    if len(names) != len(args.netlists):
        parser.error("one name per netlist")
    try:
        tables = [count(path) for path in args.netlists]
    except (OSError, ValueError) as error:
        print(f"unit_cells: {error}")
        sys.exit(1)
    last = ("top registers", "output ports", "feeds nothing", "spares", "fire entry")
    units = sorted(set().union(*tables), key=lambda unit: (unit in last, last.index(unit) if unit in last else 0, unit))
    width = max(len(unit) for unit in units + ["all"])
    print(f"{'unit':{width}}" + "".join(f"  {name:>10}" for name in names) +
          "".join(f"  {names[0] + ' to ' + name:>12}" for name in names[1:]))
    for unit in units + ["all"]:
        row = [sum(t.values()) if unit == "all" else t.get(unit, 0) for t in tables]
        print(f"{unit:{width}}" + "".join(f"  {value:10,}" for value in row) +
              "".join(f"  {value - row[0]:+12,}" for value in row[1:]))


if __name__ == "__main__":
    main()
