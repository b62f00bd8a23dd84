#!/usr/bin/env python3
"""Holds a placed design of ren and the flow settings to the floorplan and scan targets.

Exits with 1 when a check fails or cannot be made.
"""

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
from floorplan import lef_sizes  # noqa: E402

UTILIZATION = (46.0, 1.0)
ASPECT = (1.6, 0.02)
KEEPOUT = {"size": 12.0, "x": 0.40, "y": 0.50, "tolerance": 0.6}
BANK = "fakeregfile_32x46"
BANK_GAP = 2.0
# the banks stand on whole M4 tracks, so a gap may be one track over
BANK_GAP_TOLERANCE = 0.048
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SLVT_LIMIT = 0.35
SCAN_CLK_CHAINS = 8
SCAN_HCLK_CHAINS = 1
LO_LANES_FIRST = [0, 2, 4, 6, 1, 3, 5, 7]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# fill, decap and tap cells carry no logic and stay out of the flavour share
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
# hold repair strings buffers into the chains
BUFFER_DEPTH = 32
# spare cells (the architecture's section on spare cells): named spare_CLUSTER_N or spare_CLUSTER_tieN, fixed,
# at most SPARE_AREA_PCT of the logic area, and no core cell more than about 20 um from one, taken as 22 um
# unless the settings give SPARE_REACH_UM
SPARE_NAME = re.compile(r"^spare_(.*)_(?:tie)?\d+$")
SPARE_REACH_UM = 22.0
# revision C0 adds a cluster beside each op slot's crack logic and each map
# half's zero forcing, each with eight copies of a gate type
ZERO_CLUSTERS = ["crack_0", "crack_1", "crack_2", "crack_3", "map_lo", "map_hi"]
ZERO_COPIES = 8


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\b.*?^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def statements(section):
    body = section.split(";", 1)[1]
    body = body[:body.rfind("END")]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.dbu = int(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(v) for v in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.parts = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.parts:
                raise ValueError(f"no {name} section")
        self._components()
        self._pins()
        self._nets()
        self._vias()
        self._blockages()

    def _components(self):
        self.components = {}
        self.status = {}
        for statement in statements(self.parts["COMPONENTS"]):
            words = tokens(statement)
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu, words[index + 5])
                    self.status[name] = word
            self.components[name] = (master, place)

    def _pins(self):
        self.pins = {}
        for statement in statements(self.parts["PINS"]):
            words = tokens(statement)
            name = unescape(words[1])
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
            special = "SPECIAL" in words
            self.pins[name] = (layers, place, special)

    def _nets(self):
        self.nets = {}
        self.net_wires = []
        for statement in statements(self.parts["NETS"]):
            words = tokens(statement)
            name = unescape(words[1])
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    self.net_wires.append((name, words[position + 1]))

    def _vias(self):
        self.via_layers = {}
        self.via_boxes = {}
        for statement in statements(self.parts.get("VIAS", "VIAS 0 ;\nEND VIAS")):
            words = tokens(statement)
            name = words[1]
            metals = []
            box = [0, 0, 0, 0]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                metals = [words[at + 1], words[at + 3]]
                cut = [int(v) for v in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
                spacing = [int(v) for v in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
                rows, cols = (1, 1)
                if "ROWCOL" in words:
                    rows, cols = (int(v) for v in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
                enclosure = [int(v) for v in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
                half_x = (cols * cut[0] + (cols - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
                half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
                box = [-half_x, -half_y, half_x, half_y]
            else:
                for index, word in enumerate(words):
                    if word == "RECT":
                        layer = words[index + 1]
                        if layer.startswith("M"):
                            metals.append(layer)
                        coords = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                        box = [min(box[0], coords[0]), min(box[1], coords[1]),
                               max(box[2], coords[2]), max(box[3], coords[3])]
            self.via_layers[name] = sorted(metals, key=metal_number)
            self.via_boxes[name] = [v / self.dbu for v in box]

    def _blockages(self):
        self.layer_blockages = []
        self.placement_blockages = []
        for statement in statements(self.parts.get("BLOCKAGES", "BLOCKAGES 0 ;\nEND BLOCKAGES")):
            words = tokens(statement)
            rect = words.index("RECT")
            box = tuple(int(words[rect + i]) / self.dbu for i in (2, 3, 6, 7))
            if words[1] == "LAYER":
                self.layer_blockages.append((words[2], box))
            elif words[1] == "PLACEMENT" and "PARTIAL" not in words and "SOFT" not in words:
                self.placement_blockages.append(box)

    def via_bottom(self, name):
        if name in self.via_layers and self.via_layers[name]:
            return metal_number(self.via_layers[name][0])
        match = re.match(r"(?i)^via(\d)_?(\d)", name)
        if match:
            return int(match.group(1))
        raise ValueError(f"via {name} has no known layers")

    def special_shapes(self):
        """(net, kind, layer or via name, box) of every special wire and via."""
        shapes = []
        for statement in statements(self.parts.get("SPECIALNETS", "SPECIALNETS 0 ;\nEND SPECIALNETS")):
            words = tokens(statement)
            net = words[1]
            index = 0
            while index < len(words):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                    layer = words[index + 1]
                    width = int(words[index + 2]) / self.dbu
                    index += 3
                    last = None
                    while index < len(words) and words[index] not in ("NEW", ";"):
                        word = words[index]
                        if word == "+":
                            index += 3
                            continue
                        if word == "(":
                            end = words.index(")", index)
                            values = words[index + 1:end]
                            x = last[0] if values[0] == "*" else int(values[0]) / self.dbu
                            y = last[1] if values[1] == "*" else int(values[1]) / self.dbu
                            if last is not None and (x, y) != last:
                                half = width / 2
                                shapes.append((net, "wire", layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                                                    max(x, last[0]) + half, max(y, last[1]) + half)))
                            last = (x, y)
                            index = end + 1
                            continue
                        if word in ("DO", "BY", "STEP"):
                            index += 2 if word != "STEP" else 3
                            continue
                        if last is None:
                            raise ValueError(f"via {word} of {net} has no place")
                        box = self.via_boxes.get(word, [0, 0, 0, 0])
                        shapes.append((net, "via", word, (last[0] + box[0], last[1] + box[1],
                                                          last[0] + box[2], last[1] + box[3])))
                        index += 1
                    continue
                index += 1
        return shapes


def metal_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def overlaps(a, b, margin=1e-6):
    """Boxes share area; touching edges, within rounding, do not count."""
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+|override\s+)*([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    if not design.rows:
        raise ValueError("no rows")
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(design.rows, key=lambda r: r[1]),
                                                               sorted(design.rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1]})
    row_height = heights[0] if heights else 0.27
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height)


def check_outline(design, figures, report, core, fixed_outline, target=UTILIZATION):
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100 * (figures["cell_area"] + figures["macro_area"]) / (width * height)
    if fixed_outline:
        # The starting utilization sized the outline of revision A0 from A0's netlist. A design built in that
        # frozen outline as a drop-in (the speed grade) has its own utilization in it, which is reported here,
        # while the frozen die, core and keep-out below and the die-area goal of sign-off hold the outline.
        report.check("utilization", 0 < utilization < 100,
                     f"{utilization:.2f}% of the frozen A0 core at the floorplan, this design's own figure "
                     f"(A0's outline was sized at {UTILIZATION[0]}%; {fixed_outline})")
    else:
        report.check("utilization", abs(utilization - target[0]) <= target[1],
                     f"{utilization:.2f}% of the core at the floorplan (target {target[0]} +- {target[1]})")
    aspect = width / height
    report.check("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1],
                 f"core {width:.3f} x {height:.3f} um, {aspect:.3f} (target {ASPECT[0]})")


def check_layout_utilization(design, report, core, sizes):
    """Cells and banks of this DEF, fill and decap cells left out, on the same basis as the starting figure."""
    area = 0.0
    for name, (master, place) in design.components.items():
        if PHYSICAL_CELLS.match(master) and not master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            raise ValueError(f"no size for {master}")
        area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check("layout utilization", 0 < utilization < 100,
                 f"{utilization:.2f}% of the core in this layout ({area:.1f} um2 of cells, taps and banks; "
                 "fill and decap left out)")


def check_frozen(design, settings, report, core):
    for name, built in (("DIE_AREA", design.die), ("CORE_AREA", core)):
        frozen = tuple(float(v) for v in settings[name].split())
        same = len(frozen) == 4 and all(abs(a - b) < 0.001 for a, b in zip(built, frozen))
        report.check("frozen " + name.split("_")[0].lower(), same,
                     " ".join(f"{v:.3f}" for v in built) + " um (frozen " + settings[name] + ")")
    frozen = tuple(float(v) for v in settings["KEEPOUT_BOX"].split())
    boxes = [box for layer, box in design.layer_blockages if layer == "M1"]
    same = len(boxes) == 1 and all(abs(a - b) < 0.001 for a, b in zip(boxes[0], frozen))
    built = " ".join(f"{v:.3f}" for v in boxes[0]) if len(boxes) == 1 else f"{len(boxes)} M1 blockages"
    report.check("frozen keep-out", same, f"{built} (frozen {settings['KEEPOUT_BOX']})")


def check_keepout(design, report, core, sizes):
    width, height = core[2] - core[0], core[3] - core[1]
    boxes = [box for layer, box in design.layer_blockages if layer == "M1"]
    if len(boxes) != 1:
        report.check("keep-out", False, f"{len(boxes)} M1 blockages, expected the keep-out alone")
        return
    box = boxes[0]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    expected = (core[0] + KEEPOUT["x"] * width, core[1] + KEEPOUT["y"] * height)
    size = (box[2] - box[0], box[3] - box[1])
    tolerance = KEEPOUT["tolerance"]
    placed_ok = (abs(centre[0] - expected[0]) <= tolerance and abs(centre[1] - expected[1]) <= tolerance
                 and all(abs(s - KEEPOUT["size"]) <= tolerance for s in size))
    report.check("keep-out place", placed_ok,
                 f"{size[0]:.3f} x {size[1]:.3f} um at {centre[0]:.3f} {centre[1]:.3f} (expected {expected[0]:.3f} "
                 f"{expected[1]:.3f})")
    layers = sorted({layer for layer, b in design.layer_blockages if b == box})
    report.check("keep-out layers", layers == ["M1", "M2", "M3", "M4"], "routing blockages on " + " ".join(layers))

    inside = []
    for name, (master, place) in design.components.items():
        if place is None or master not in sizes:
            if place is not None:
                raise ValueError(f"no size for {master}")
            continue
        cell_width, cell_height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if overlaps((place[0], place[1], place[0] + cell_width, place[1] + cell_height), box):
            inside.append(name)
    report.check("keep-out cells", not inside, f"{len(inside)} cells in it" + (f", first {inside[0]}" if inside else ""))
    rows = [r for r in design.rows if overlaps((r[0], r[1], r[2], r[1] + 0.27), box)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows cross it")

    shapes = []
    for net, kind, layer, shape in design.special_shapes():
        if not overlaps(shape, box):
            continue
        if kind == "wire" and metal_number(layer) <= 4:
            shapes.append(f"{net} {layer} wire")
        elif kind == "via" and design.via_bottom(layer) < 8:
            shapes.append(f"{net} via {layer}")
    report.check("keep-out supply", not shapes,
                 f"{len(shapes)} supply shapes on M1 to M4 or vias below M8 in it" + (f", first {shapes[0]}" if shapes else ""))


def pin_side(design, place):
    x, y = place
    distances = {"west": x - design.die[0], "east": design.die[2] - x, "south": y - design.die[1],
                 "north": design.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, report):
    banks_west = [place for master, place in design.components.values()
                  if master == BANK and place and place[0] < (design.die[0] + design.die[2]) / 2]
    column_bottom = min((p[1] for p in banks_west), default=None)
    middle = (design.die[1] + design.die[3]) / 2
    rules = [
        (r"^dec_", "north", None),
        (r"^dsp_", "south", None),
        (r"^rob_", "east", None),
        (r"^ahb_", "west", lambda p: p[1] > middle),
        (r"^(clk|rst_n|hclk|hresetn|scan_.*)$", "west", lambda p: column_bottom is not None and p[1] < column_bottom),
    ]
    wrong = []
    layers = set()
    signals = {name: value for name, value in design.pins.items() if not value[2]}
    for name, (pin_layers, place, _) in signals.items():
        layers.update(pin_layers)
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        for pattern, side, extra in rules:
            if re.match(pattern, name):
                if pin_side(design, place) != side or (extra and not extra(place)):
                    wrong.append(f"{name} at {place[0]:.2f} {place[1]:.2f}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    report.check("pin sides", not wrong and signals,
                 f"{len(signals)} ports, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    bad_layers = sorted(layers - set(SIGNAL_LAYERS))
    report.check("pin layers", not bad_layers, "on " + " ".join(sorted(layers)))

    def mean_x(names):
        xs = [design.pins[n][1][0] for n in names if n in design.pins and design.pins[n][1]]
        return sum(xs) / len(xs) if xs else None

    lanes = []
    for lane in LO_LANES_FIRST:
        names = [f"dsp_valid[{lane}]"] + [f"dsp_uop[{56 * lane + b}]" for b in range(56)]
        lanes.append(mean_x(names))
    slots = []
    for slot in range(4):
        slots.append(mean_x([f"dec_valid[{slot}]"] + [f"dec_op[{48 * slot + b}]" for b in range(48)]))
    ordered = (None not in lanes and lanes == sorted(lanes) and None not in slots and slots == sorted(slots))
    report.check("pin order", ordered, "dispatch lanes 0 2 4 6 1 3 5 7 and decode slots 0 to 3 west to east")


def check_banks(design, report, core, sizes):
    banks = {}
    for name, (master, place) in design.components.items():
        if master == BANK:
            match = re.search(r"g_bank\[(\d+)\]", name)
            if not match or place is None:
                report.check("banks", False, f"{name} is unplaced or not a history bank")
                return
            banks[int(match.group(1))] = place
    if sorted(banks) != list(range(8)):
        report.check("banks", False, f"banks {sorted(banks)} instead of 0 to 7")
        return
    width, height = sizes[BANK]
    faults = []
    for lane, (x, y, orient) in banks.items():
        if lane % 2 == 0 and (orient != "FN" or abs(x - core[0]) > 0.001):
            faults.append(f"lane {lane} {orient} at x {x:.3f}, expected MY on the west edge")
        if lane % 2 == 1 and (orient != "N" or abs(x + width - core[2]) > 0.001):
            faults.append(f"lane {lane} {orient} at x {x:.3f}, expected R0 on the east edge")
    for parity in (0, 1):
        column = sorted(banks[lane][1] for lane in banks if lane % 2 == parity)
        gaps = [b - a - height for a, b in zip(column, column[1:])]
        if any(gap < BANK_GAP - 0.005 or gap > BANK_GAP + BANK_GAP_TOLERANCE for gap in gaps):
            faults.append(f"{'lo' if parity == 0 else 'hi'} column gaps {' '.join(f'{g:.3f}' for g in gaps)}")
    report.check("banks", not faults, "; ".join(faults) if faults else "lo banks MY on the west edge, hi banks R0 "
                 "on the east edge, 2 um apart to the next M4 track")


def check_scan(design, report, sync_pattern):
    master = {name: value[0] for name, value in design.components.items()}
    pin_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def loads(net):
        return [(i, p) for i, p in design.nets.get(net, []) if i != "PIN" and p not in OUTPUT_PINS]

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    clock_cache = {}

    def clock_of(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        root = None
        ports = [p for i, p in design.nets.get(net, []) if i == "PIN"]
        if ports:
            root = ports[0]
        elif depth < 64:
            source = driver(net)
            if source:
                cell = master.get(source[0], "")
                if cell.startswith("ICG"):
                    root = clock_of(pin_net.get((source[0], "CLK")), depth + 1)
                elif PASS_CELLS.match(cell):
                    root = clock_of(pin_net.get((source[0], "A")), depth + 1)
        clock_cache[net] = root
        return root

    def next_flop(net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, depth = pending.pop()
            for inst, pin in loads(current):
                cell = master.get(inst, "")
                if pin == "SI":
                    found.append(inst)
                elif PASS_CELLS.match(cell) and depth < BUFFER_DEPTH:
                    out = pin_net.get((inst, "Y"))
                    if out:
                        pending.append((out, depth + 1))
        return found

    def reaches_port(net, port):
        pending = [(net, 0)]
        while pending:
            current, depth = pending.pop()
            if ("PIN", port) in design.nets.get(current, []):
                return True
            for inst, pin in loads(current):
                if PASS_CELLS.match(master.get(inst, "")) and depth < BUFFER_DEPTH:
                    out = pin_net.get((inst, "Y"))
                    if out:
                        pending.append((out, depth + 1))
        return False

    def port_net(port):
        for net, members in design.nets.items():
            if ("PIN", port) in members:
                return net
        return None

    scan_flops = {name for name, cell in master.items() if re.match(r"^SDF[HL]x", cell)}
    chains = []
    faults = []
    for index in range(SCAN_CLK_CHAINS + SCAN_HCLK_CHAINS):
        net = port_net(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(scan_flops):
            following = next_flop(net)
            if not following:
                break
            if len(following) > 1:
                faults.append(f"chain {index} forks at {following[0]}")
                break
            chain.append(following[0])
            net = pin_net.get((following[0], "QN"))
        if not chain or net is None or not reaches_port(net, f"scan_out[{index}]"):
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        chains.append(chain)
    report.check("scan chains", not faults and len(chains) == 9,
                 "; ".join(faults) if faults else f"9 chains of {' '.join(str(len(c)) for c in chains)} flops")

    domain_faults = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        expected = "clk" if index < SCAN_CLK_CHAINS else "hclk"
        clocks = {clock_of(pin_net.get((inst, "CLK"))) for inst in chain}
        if clocks != {expected}:
            domain_faults.append(f"chain {index} clocked by {' '.join(sorted(str(c) for c in clocks))}")
    lengths = [len(c) for c in chains[:SCAN_CLK_CHAINS]]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.check("scan domains", not domain_faults and chains and all(chains),
                 "; ".join(domain_faults) if domain_faults else "each chain within one clock domain")
    report.check("scan balance", balanced, f"clk chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    stitched = set()
    for chain in chains:
        stitched.update(chain)
    def is_sync(name):
        return fnmatch.fnmatchcase(name, sync_pattern)

    first_stages = []
    for inst in stitched:
        if not is_sync(inst):
            continue
        source = driver(pin_net.get((inst, "D")))
        while source and PASS_CELLS.match(master.get(source[0], "")):
            source = driver(pin_net.get((source[0], "A")))
        # one synchronizer may take its input from another: the first stage is
        # the flop that no flop of its own synchronizer feeds
        prefix = inst[:inst.rfind(".") + 1]
        if source is None or not source[0].startswith(prefix) or \
                not re.match(r"^(SDF|DFF)", master.get(source[0], "")):
            first_stages.append(inst)
    report.check("scan synchronizers", not first_stages,
                 f"{len(first_stages)} synchronizer first stages in chains" + (f", first {first_stages[0]}" if first_stages else ""))
    report.check("scan coverage", stitched == scan_flops,
                 f"{len(stitched)} of {len(scan_flops)} scan flops stitched")


def check_settings(settings, report):
    expected = {"KEEPOUT_SIZE": str(KEEPOUT["size"]), "KEEPOUT_X": f"{KEEPOUT['x']:.2f}",
                "KEEPOUT_Y": f"{KEEPOUT['y']:.2f}", "SCAN_CHAINS_CLK": str(SCAN_CLK_CHAINS),
                "SCAN_CHAINS_HCLK": str(SCAN_HCLK_CHAINS), "CORNERS": "slow fast"}
    wrong = [f"{key} is {settings.get(key)!r}, not {value!r}" for key, value in expected.items()
             if settings.get(key) != value]
    report.check("flow settings", not wrong, "; ".join(wrong) if wrong else
                 "keep-out, scan chains and corners as targeted")


def check_spares(design, settings, report):
    if "SPARE_AREA_PCT" not in settings:
        return
    spares = {name: cell for name, cell in design.components.items() if SPARE_NAME.match(name)}
    logic = {name: cell for name, cell in design.components.items() if name not in spares
             and cell[0] != BANK and not PHYSICAL_CELLS.match(cell[0])}
    if not spares or not logic:
        raise ValueError(f"{len(spares)} spare cells and {len(logic)} logic cells")
    unplaced = [name for name, (_, place) in {**spares, **logic}.items() if place is None]
    if unplaced:
        raise ValueError(f"{len(unplaced)} cells without a place, {unplaced[0]} first")
    sizes = design.sizes

    def area(cells):
        return sum(sizes[master][0] * sizes[master][1] for master, _ in cells.values())
    spare_area, logic_area = area(spares), area(logic)
    share = 100 * spare_area / logic_area
    clusters = sorted({SPARE_NAME.match(name).group(1) for name in spares})
    limit = float(settings["SPARE_AREA_PCT"])
    report.check("spare area", share <= limit, f"{len(spares)} spare cells in {len(clusters)} clusters, "
                 f"{spare_area:.2f} um2, {share:.2f}% of the logic area of {logic_area:.1f} um2 (limit {limit}%)")
    loose = sorted(name for name in spares if design.status.get(name) != "FIXED")
    report.check("spares fixed", not loose, "every spare cell is FIXED" if not loose
                 else f"{len(loose)} not FIXED, {loose[0]} first")
    tile = 5.0
    buckets = {}
    for _, place in spares.values():
        buckets.setdefault((int(place[0] // tile), int(place[1] // tile)), []).append(place[:2])
    reach = max(abs(key[axis]) for key in buckets for axis in (0, 1)) + 2 * int(max(design.die) // tile) + 2

    def nearest(x, y):
        column, row = int(x // tile), int(y // tile)
        best = math.inf
        for ring in range(reach):
            if best <= (ring - 1) * tile:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) == ring:
                        for px, py in buckets.get((i, j), ()):
                            best = min(best, math.hypot(px - x, py - y))
        return best
    distance, name = max((nearest(*logic[name][1][:2]), name) for name in logic)
    place = logic[name][1]
    reach_limit = float(settings.get("SPARE_REACH_UM", SPARE_REACH_UM))
    report.check("spare reach", distance <= reach_limit,
                 f"largest distance from a core cell to a spare cell {distance:.1f} um ({name} at "
                 f"{place[0]:.1f}, {place[1]:.1f}; limit {reach_limit} um)")


def check_zero_clusters(design, settings, report):
    if settings.get("SPARE_ZERO_CLUSTERS", "0") == "0":
        return
    masters = {}
    for name, (master, _) in design.components.items():
        match = SPARE_NAME.match(name)
        if match and "_tie" not in name:
            masters.setdefault(match.group(1), {}).setdefault(master, 0)
            masters[match.group(1)][master] += 1
    short = [cluster for cluster in ZERO_CLUSTERS if max(masters.get(cluster, {0: 0}).values()) < ZERO_COPIES]
    report.check("spare count", not short,
                 f"{len(ZERO_CLUSTERS)} clusters beside the crack logic and the map halves' forcing, each with "
                 f"{ZERO_COPIES} copies of a gate type" if not short else "too few copies in " + " ".join(short))


# the entry of the fire decision: an AND gate between the hold register and its
# loads, whose second input only the entry's tie cell drives
def check_fire_entry(design, settings, report):
    pattern = settings["FIRE_ENTRY_REGISTER"]
    entry = design.components.get("fire_entry")
    tie = design.components.get("fire_entry_tie")
    nets = {}
    for net, members in design.nets.items():
        for member in members:
            nets[member] = net
    problems = []
    if entry is None or not entry[0].startswith("AND2"):
        problems.append("no AND2 fire_entry")
    if tie is None or not tie[0].startswith("TIEHI"):
        problems.append("no TIEHI fire_entry_tie")
    if not problems:
        held = design.nets.get(nets.get(("fire_entry", "B")), [])
        if sorted(held) != [("fire_entry", "B"), ("fire_entry_tie", "H")]:
            problems.append(f"input B on {held}")
        source = design.nets.get(nets.get(("fire_entry", "A")), [])
        if not any(fnmatch.fnmatch(inst, pattern) and pin == "QN" for inst, pin in source):
            problems.append(f"input A not driven by {pattern}")
        loads = [member for member in design.nets.get(nets.get(("fire_entry", "Y")), []) if member[0] != "fire_entry"]
        if not loads:
            problems.append("output Y drives nothing")
        if design.status.get("fire_entry") != "FIXED" or design.status.get("fire_entry_tie") != "FIXED":
            problems.append("not FIXED")
    report.check("fire entry", not problems, "kept, tie-held, driven by the hold register and FIXED"
                 if not problems else "; ".join(problems))


def check_layers(design, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", (low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
                 f"signals routed on {low} to {high}")
    wires = sorted({layer for _, layer in design.net_wires if metal_number(layer) > metal_number(SIGNAL_LAYERS[-1])})
    report.check("signal wires", not wires, "none above M7" if not wires else "wires on " + " ".join(wires))


def check_flavours(design, report):
    cells = [cell for cell, place in design.components.values() if cell != BANK and not PHYSICAL_CELLS.match(cell)]
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.check("slvt share", share < SLVT_LIMIT, f"{100 * share:.1f}% of {len(cells)} cells (limit {100 * SLVT_LIMIT:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build", "flow", "floorplan", "floorplan.json"),
                        help="figures written by flow/floorplan.py")
    parser.add_argument("--config", default=os.path.join(HERE, "config.mk"))
    parser.add_argument("--settings", action="append", default=[],
                        help="further make settings that replace those of --config")
    parser.add_argument("--lef", action="append", help="LEF files with cell sizes")
    parser.add_argument("--fixed-outline", metavar="REASON", default="",
                        help="report the utilization in the frozen outline instead of holding it to the target")
    parser.add_argument("--utilization", type=float, default=UTILIZATION[0],
                        help=f"starting utilization in percent that sized the outline (default {UTILIZATION[0]}, "
                             f"held within {UTILIZATION[1]})")
    parser.add_argument("--fire-entry", action="store_true",
                        help="hold the entry of the fire decision: kept, tie-held and fixed")
    args = parser.parse_args()

    report = Report()
    try:
        design = Design(args.def_file)
        figures = json.load(open(args.floorplan))
        settings = read_config(args.config)
        for path in args.settings:
            settings.update(read_config(path))
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
            [os.path.join(platform, BANK + ".lef")]
        sizes = lef_sizes(lefs)
        core = core_box(design)
        check_outline(design, figures, report, core, args.fixed_outline, (args.utilization, UTILIZATION[1]))
        check_frozen(design, settings, report, core)
        check_keepout(design, report, core, sizes)
        check_pins(design, report)
        check_banks(design, report, core, sizes)
        check_scan(design, report, settings.get("SCAN_SYNC_PATTERN", "*sync*"))
        check_settings(settings, report)
        check_layers(design, settings, report)
        design.sizes = sizes
        check_layout_utilization(design, report, core, sizes)
        check_spares(design, settings, report)
        check_zero_clusters(design, settings, report)
        if args.fire_entry:
            check_fire_entry(design, settings, report)
        check_flavours(design, report)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"targets: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
