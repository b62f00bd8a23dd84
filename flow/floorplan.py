#!/usr/bin/env python3
"""Outline and placement regions of ren, from the synthesized netlist."""

import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys

UTILIZATION = 0.46
ASPECT = 1.6
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
# die margin in rows; pins sit in it, outside the core's straps
MARGIN_ROWS = 8

# name, register patterns, band and target density; the bands are sliced
# west to east in this order, in widths that follow the regions' cells
REGIONS = [
    ("ahb", [r"^u_ahb\.", r"^u_cdc\.", r"^u_csr\."], "north", 0.60),
    ("decode", [r"^u_decode\."], "north", 0.50),
    ("commit_lo", [r"^u_commit\.g_half\[0\]\.", r"^u_log\.g_bank\[[0246]\]\."], "middle", 0.65),
    ("map_lo", [r"^g_map\[0\]\.", r"^u_ckpt\.g_ckpt\[\d+\]\.g_half\[0\]\."], "middle", 0.65),
    ("map_hi", [r"^g_map\[1\]\.", r"^u_ckpt\.g_ckpt\[\d+\]\.g_half\[1\]\."], "middle", 0.65),
    ("free", [r"^u_free\.", r"^u_rename\.", r"^u_ckpt\."], "middle", 0.50),
    ("commit_hi", [r"^u_commit\.g_half\[1\]\.", r"^u_log\.g_bank\[[1357]\]\.", r"^u_recover\."],
     "middle", 0.65),
    ("dispatch", [r"^u_dispatch\."], "south", 0.60),
]
MIDDLE_ORDER = ["commit_lo", "map_lo", "free", "map_hi", "commit_hi"]
NORTH_ORDER = ["ahb", "decode"]
# band heights as shares of the core, at least
NORTH_MIN = 0.12
SOUTH_MIN = 0.08
# room beside the bank columns: bank, row halo, endcap and the channel in front of the pins
BANK_COLUMN = 6.08 + 1.102 + 0.108 + 3.0
# each region keeps the edge of its slice named here and gives up the rest of
# the slice to cells in no region, which global placement's repairs add; the
# lo map keeps its whole slice, which the keep-out widens
ANCHORS = {"ahb": "north", "decode": "north", "commit_lo": "west", "map_lo": "slice", "free": "centre",
           "map_hi": "centre", "commit_hi": "east", "dispatch": "south"}
MIN_DEPTH = 4.0

# nets above this fanout (clocks, resets, enables) do not pull cells into a region
FANOUT_LIMIT = 33


def liberty_areas(paths):
    """Area of each cell, and the names of the sequential ones."""
    areas = {}
    sequential = set()
    group = re.compile(r"^\s*(ff|latch|statetable)\s*\(")
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        current = None
        last = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    current = match.group(1)
                    continue
                if current is not None:
                    match = area.match(line)
                    if match:
                        areas[current] = float(match.group(1))
                        last = current
                if group.match(line):
                    sequential.add(last)
    return areas, sequential


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_instances(path, top):
    """(instance name, cell, nets) of the top module of a flat netlist."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                         re.M | re.S)
    connection = re.compile(r"\.\w+\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = []
    for match in pattern.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in keywords:
            continue
        nets = [n for n in connection.findall(match.group(3)) if not n.startswith(("1'", "0'"))]
        instances.append((name.lstrip("\\"), cell, nets))
    return instances


def assign_regions(instances, regions, sequential):
    """Region of each instance: registers by name, other cells by the nearest
    register over nets of small fanout (breadth first, registers stop it)."""
    owner = {}
    for index, (name, cell, _) in enumerate(instances):
        for region, patterns in regions:
            if any(p.search(name) for p in patterns):
                owner[index] = region
                break
    net_cells = {}
    for index, (_, _, nets) in enumerate(instances):
        for net in nets:
            net_cells.setdefault(net, []).append(index)
    frontier = [i for i in owner if instances[i][1] in sequential]
    seen_nets = set()
    while frontier:
        following = []
        for index in frontier:
            for net in instances[index][2]:
                cells = net_cells[net]
                if net in seen_nets or len(cells) > FANOUT_LIMIT:
                    continue
                seen_nets.add(net)
                for other in cells:
                    if other in owner or instances[other][1] in sequential:
                        continue
                    owner[other] = owner[index]
                    following.append(other)
        frontier = following
    return owner


def snap(value, step):
    return round(round(value / step) * step, 4)


def shrink(box, need, anchor):
    """Part of a slice that the region needs, against the anchored edge."""
    x0, y0, x1, y1 = box
    if anchor == "slice":
        return box
    if anchor in ("north", "south"):
        depth = min(y1 - y0, max(MIN_DEPTH, need / (x1 - x0)))
        return (x0, y1 - depth, x1, y1) if anchor == "north" else (x0, y0, x1, y0 + depth)
    span = min(x1 - x0, need / (y1 - y0))
    if anchor == "west":
        return (x0, y0, min(x1, x0 + BANK_COLUMN + span), y1)
    if anchor == "east":
        return (max(x0, x1 - BANK_COLUMN - span), y0, x1, y1)
    centre = (x0 + x1) / 2
    return (centre - span / 2, y0, centre + span / 2, y1)


def slice_widths(needs, width):
    total = sum(needs)
    return [width * need / total for need in needs]


def plan(args):
    instances = netlist_instances(args.netlist, args.top)
    lib_files = args.liberty or []
    for directory in args.lib_dir or []:
        lib_files += sorted(glob.glob(os.path.join(directory, "*_SS_nldm_*.lib*")))
    areas, sequential = liberty_areas(lib_files)
    sizes = lef_sizes(args.lef or [])

    cell_area = 0.0
    macro_area = 0.0
    macros = []
    missing = set()
    for name, cell, _ in instances:
        if cell in sizes:
            width, height = sizes[cell]
            macro_area += width * height
            macros.append(name)
        elif cell in areas:
            cell_area += areas[cell]
        else:
            missing.add(cell)
    if missing:
        sys.exit("floorplan: no area for " + " ".join(sorted(missing)))
    if not macros:
        sys.exit("floorplan: no macro found in the netlist")

    if args.core:
        # frozen outline: a later netlist must not move the die
        die = tuple(float(v) for v in args.die.split())
        core = tuple(float(v) for v in args.core.split())
        width, height = core[2] - core[0], core[3] - core[1]
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
        width = snap(core_area / height, SITE_WIDTH)
        margin = MARGIN_ROWS * ROW_HEIGHT
        die = (0.0, 0.0, snap(width + 2 * margin, SITE_WIDTH), snap(height + 2 * margin, ROW_HEIGHT))
        core = (margin, margin, margin + width, margin + height)

    densities = {name: density for name, _, _, density in REGIONS}
    for item in args.density or []:
        name, _, value = item.partition("=")
        if name not in densities or not value:
            sys.exit(f"floorplan: --density {item} names no region")
        densities[name] = float(value)
    north_min, south_min = args.band_min
    compiled = [(name, [re.compile(p) for p in patterns]) for name, patterns, _, _ in REGIONS]
    owner = assign_regions(instances, compiled, sequential | set(sizes))
    need = {}
    members = {}
    for name, patterns, band, _ in REGIONS:
        cells = [instances[i] for i, region in owner.items() if region == name and instances[i][1] in areas]
        members[name] = cells
        need[name] = sum(areas[c] for _, c, _ in cells) / densities[name]

    # bands
    north = max(north_min * height, MIN_DEPTH, sum(need[n] for n in NORTH_ORDER) / width)
    south = max(south_min * height, MIN_DEPTH, need["dispatch"] / width)
    middle = height - north - south
    boxes = {"dispatch": (0.0, 0.0, width, south)}
    x = 0.0
    for name, share in zip(NORTH_ORDER, slice_widths([need[n] for n in NORTH_ORDER], width)):
        boxes[name] = (x, height - north, x + share, height)
        x += share

    # middle: the lo map spans the keep-out, the rest share what is left
    inner = width - 2 * BANK_COLUMN
    keepout = (args.keepout_x * width, args.keepout_size)
    keepout_east = keepout[0] + keepout[1] / 2 + 1.5
    keepout_west = keepout[0] - keepout[1] / 2 - 1.5
    if args.keepout_joins_slice:
        # the slices share the width beside the keep-out, and the slice that
        # holds the keep-out's centre is widened by it and its clearance
        shares = slice_widths([need[n] for n in MIDDLE_ORDER], inner - (keepout_east - keepout_west))
        edges = [0.0]
        for index, share in enumerate(shares):
            edge = edges[-1] + share + (BANK_COLUMN if index in (0, len(shares) - 1) else 0.0)
            if edges[-1] <= keepout[0] < edge + (keepout_east - keepout_west):
                edge += keepout_east - keepout_west
            edges.append(edge)
    else:
        shares = slice_widths([need[n] for n in MIDDLE_ORDER], inner)
        edges = [0.0, BANK_COLUMN + shares[0]]
        edges[1] = min(edges[1], keepout_west)
        edges.append(max(edges[1] + shares[1], keepout_east))
        rest = slice_widths([need[n] for n in MIDDLE_ORDER[2:]], width - BANK_COLUMN - edges[2])
        for share in rest:
            edges.append(edges[-1] + share)
        edges[-1] += BANK_COLUMN
    for index, name in enumerate(MIDDLE_ORDER):
        boxes[name] = (edges[index], south, edges[index + 1], height - north)

    regions = []
    for name, patterns, band, density in REGIONS:
        cells = members[name]
        registers = sum(1 for _, cell, _ in cells if cell in sequential)
        if not registers:
            regions.append({"name": name, "patterns": patterns, "cells": 0, "box": None})
            continue
        x0, y0, x1, y1 = shrink(boxes[name], need[name], ANCHORS[name])
        box = (snap(core[0] + x0, SITE_WIDTH), snap(core[1] + y0, ROW_HEIGHT),
               snap(core[0] + x1, SITE_WIDTH), snap(core[1] + y1, ROW_HEIGHT))
        area = (box[2] - box[0]) * (box[3] - box[1])
        member_area = sum(areas[c] for _, c, _ in cells)
        regions.append({"name": name, "patterns": patterns, "cells": len(cells), "registers": registers,
                        "cell_area": round(member_area, 2), "box": box, "density": round(member_area / area, 3)})
    free_cells = sum(areas[c] for i, (_, c, _) in enumerate(instances) if i not in owner and c in areas)

    return {
        "netlist": os.path.abspath(args.netlist),
        "instances": len(instances),
        "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3),
        "macros": len(macros),
        "utilization": UTILIZATION,
        "aspect": ASPECT,
        "die": die,
        "core": core,
        "regions": regions,
        "unassigned_area": round(free_cells, 2),
    }


def tcl_regions(result):
    lines = []
    for region in result["regions"]:
        if region["box"] is None:
            continue
        patterns = " ".join("{" + p + "}" for p in region["patterns"])
        box = " ".join(f"{v:.3f}" for v in region["box"])
        lines.append(f"lappend flow_regions [list {region['name']} {{{box}}} [list {patterns}]]")
    return "set flow_regions {}\n" + "\n".join(lines) + "\n"


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(chunk)
    hasher.update(open(__file__, "rb").read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ren")
    parser.add_argument("--liberty", action="append", help="Liberty file with cell areas")
    parser.add_argument("--lib-dir", action="append", help="folder of the slow-corner Liberty files")
    parser.add_argument("--lef", action="append", help="LEF with macro sizes")
    parser.add_argument("--keepout-x", type=float, default=0.40, help="keep-out centre as a share of the core width")
    parser.add_argument("--keepout-size", type=float, default=12.0, help="keep-out side in um")
    parser.add_argument("--die", help="frozen die box in um (x0 y0 x1 y1)")
    parser.add_argument("--core", help="frozen core box in um (x0 y0 x1 y1); derived from the netlist without it")
    parser.add_argument("--out", required=True, help="folder for floorplan.json and regions.tcl")
    parser.add_argument("--print", dest="show", choices=["areas", "summary"], default="summary")
    parser.add_argument("--band-min", nargs=2, type=float, metavar=("NORTH", "SOUTH"), default=[NORTH_MIN, SOUTH_MIN],
                        help=f"least heights of the north and south bands as shares of the core "
                             f"(default {NORTH_MIN} {SOUTH_MIN}); a band is never lower than its regions need")
    parser.add_argument("--density", action="append", metavar="REGION=VALUE",
                        help="target density of a region in place of the table's")
    parser.add_argument("--keepout-joins-slice", action="store_true",
                        help="widen the middle slice that holds the keep-out's centre by the keep-out, in place of "
                             "stretching the lo map's slice over it")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    inputs = [args.netlist] + (args.liberty or []) + (args.lef or [])
    if bool(args.die) != bool(args.core):
        sys.exit("floorplan: --die and --core go together")
    key = digest(inputs) + f"-{args.keepout_x}-{args.keepout_size}-{args.die}-{args.core}"
    if args.band_min != [NORTH_MIN, SOUTH_MIN] or args.density or args.keepout_joins_slice:
        key += f"-{args.band_min}-{sorted(args.density or [])}-{args.keepout_joins_slice}"
    cache = os.path.join(args.out, "floorplan.json")
    result = None
    if os.path.exists(cache):
        with open(cache) as handle:
            stored = json.load(handle)
        if stored.get("key") == key:
            result = stored
    if result is None:
        result = plan(args)
        result["key"] = key
        with open(cache + ".tmp", "w") as handle:
            json.dump(result, handle, indent=1)
        os.replace(cache + ".tmp", cache)
        with open(os.path.join(args.out, "regions.tcl"), "w") as handle:
            handle.write("# generated by flow/floorplan.py from " + result["netlist"] + "\n")
            handle.write(tcl_regions(result))

    empty = [r["name"] for r in result["regions"] if r["box"] is None]
    if empty:
        sys.exit("floorplan: no cells for region " + " ".join(empty))

    if args.show == "areas":
        die = " ".join(f"{v:g}" for v in result["die"])
        core = " ".join(f"{v:g}" for v in result["core"])
        print(f"{die} {core}")
    else:
        width = result["core"][2] - result["core"][0]
        height = result["core"][3] - result["core"][1]
        print(f"cells {result['cell_area']} um2, macros {result['macro_area']} um2 ({result['macros']})")
        print(f"core {width:.3f} x {height:.3f} um, utilization "
              f"{100 * (result['cell_area'] + result['macro_area']) / (width * height):.2f}%")
        print(f"cells in no region: {result['unassigned_area']} um2")
        for region in result["regions"]:
            if region["box"] is None:
                print(f"region {region['name']}: no cells match {' '.join(region['patterns'])}")
            else:
                print(f"region {region['name']}: {region['cells']} cells ({region['registers']} registers), "
                      f"box {region['box']}, "
                      f"density {region['density']}")


if __name__ == "__main__":
    main()
