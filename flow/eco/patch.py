#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
SCAN_PINS = {"SE", "SI"}
PROBE = "eco_probe_"
# these leaves have no slew margin left for another load
FULL_LEAVES = {"clknet_leaf_0_clk"}
FULL_LEAF_OF = "u_decode.u_crack_cg.u_icg"


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


FUNCTIONS = {}


def function_code(text):
    if text not in FUNCTIONS:
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
        expression = re.sub(r"\b0\b", "ZERO", expression)
        expression = re.sub(r"\b1\b", "ONE", expression)
        FUNCTIONS[text] = compile(expression, text, "eval")
    return FUNCTIONS[text]


# netlist

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, library):
        self.library = library
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs, self.outputs, self.widths = [], [], {}
        self.cells = {}
        self.aliases = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                kind, high, low = match.group(1), match.group(3), match.group(4)
                for name in match.group(5).split(","):
                    name = clean(name)
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                    if high is not None:
                        self.widths[name] = bits
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.aliases[target] = source
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
                pins = {}
                for connection in split_top(connections):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin and pin.group(2).strip():
                        pins[pin.group(1)] = [self.resolve(net) for net in self.expand(pin.group(2))]
                self.cells[name] = (master, pins)
        # aliases may be declared after their use
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = [self.resolve(net) for net in pins[pin]]
        self.index()

    def index(self):
        self.driver, self.loads = {}, {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                output = self.direction(master, pin) == "output"
                for bit, net in enumerate(nets):
                    if output:
                        self.driver[net] = (name, pin, bit, len(nets))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if char == "\\":
                escaped = True
            elif escaped and char in " \t\n":
                escaped = False
            if char == ";" and not escaped:
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits += self.expand(part)
            return bits
        if re.fullmatch(r"\d*'b[01]+", text):
            return ["1'b" + bit for bit in text.split("'b")[1]]
        name = clean(text)
        return self.widths.get(name, [name])

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def direction(self, master, pin):
        if master.startswith("fakeregfile"):
            return "output" if pin.endswith("_out") else "input"
        return self.library[master][pin][0] if pin in self.library.get(master, {}) else ""


# patterns
# A quarter of the words are uniform. In the next quarter every cut point of a word shares one strong bias,
# so that sums and counts of many flags reach their ends (a free list that is full, nearly empty or empty). In the rest
# each cut point has its own bias, so that wide ANDs and ORs come out either way.

GLOBAL_BIAS = [0, 1 / 256, 1 / 64, 1 / 16, 1 / 4, 3 / 4, 15 / 16, 63 / 64, 255 / 256, 1]
LOCAL_BIAS = [1 / 16, 1 / 4, 1 / 2, 3 / 4, 15 / 16]


class Patterns:
    def __init__(self, seed, words):
        self.seed = seed
        self.words = words
        self.cache = {}
        digest = hashlib.blake2b(f"{seed} words".encode(), digest_size=8).digest()
        self.shared = np.random.default_rng(int.from_bytes(digest, "little")).choice(GLOBAL_BIAS, size=words)

    def __call__(self, key):
        if key not in self.cache:
            digest = hashlib.blake2b(f"{self.seed} {key}".encode(), digest_size=8).digest()
            rng = np.random.default_rng(int.from_bytes(digest, "little"))
            bias = rng.choice(LOCAL_BIAS, size=self.words)
            bias[:self.words // 4] = 0.5
            bias[self.words // 4:self.words // 2] = self.shared[self.words // 4:self.words // 2]
            bits = rng.random((self.words, 64)) < bias[:, None]
            self.cache[key] = np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(self.words)
        return self.cache[key]


# patterns in which the cut points behind a rare signal repeat the values of the patterns where it is high,
# and every other cut point is drawn afresh, so that the logic behind the signal is checked with it set
class Held(Patterns):
    def __init__(self, seed, words, base, support, positions):
        super().__init__(seed, words)
        self.base = base
        self.support = support
        self.index = np.random.default_rng(len(positions)).choice(positions, size=words * 64)

    def __call__(self, key):
        if key in self.support and key not in self.cache:
            bits = np.unpackbits(self.base(key).view(np.uint8), bitorder="little")[self.index]
            self.cache[key] = np.packbits(bits.reshape(self.words, 64), axis=1, bitorder="little").view(np.uint64).reshape(self.words)
        return super().__call__(key)


class Simulation:
    def __init__(self, netlist, patterns, overrides=None):
        self.netlist = netlist
        self.patterns = patterns
        words = patterns.words
        self.zero = np.zeros(words, np.uint64)
        self.one = ~self.zero
        self.values = {"1'b0": self.zero, "1'b1": self.one}
        for port in netlist.inputs:
            self.values[port] = self.zero if port == "scan_en" else patterns("port " + port)
        self.values.update(overrides or {})

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in netlist.driver:
                raise SystemExit(f"patch: net {current} has no driver")
            name, pin, bit, width = netlist.driver[current]
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                suffix = f"[{width - 1 - bit}]" if width > 1 else ""
                self.values[current] = self.patterns(f"cut {name} {pin}{suffix}")
                stack.pop()
                continue
            inputs = {other: nets[0] for other, nets in pins.items() if netlist.direction(master, other) == "input"}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack += missing
                continue
            function = netlist.library[master][pin][1]
            if function is None:
                raise SystemExit(f"patch: {master}/{pin} has no function")
            self.values[current] = eval(function_code(function), {"ZERO": self.zero, "ONE": self.one},
                                        {"v": {other: self.values[net] for other, net in inputs.items()}})
            stack.pop()
        return self.values[net]


def key(words):
    return words.tobytes()


def constant(words):
    return not words.any() or not (~words).any()


def compare_points(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, nets in pins.items():
                if pin in SCAN_PINS or netlist.direction(master, pin) != "input":
                    continue
                for bit, net in enumerate(nets):
                    suffix = f"[{len(nets) - 1 - bit}]" if len(nets) > 1 else ""
                    points[(name, pin + suffix)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out") and not port.startswith(PROBE):
            points[("", port)] = netlist.resolve(port)
    return points


def probe_bits(netlist):
    return [port for port in netlist.outputs if port.startswith(PROBE)]


def fanout_cone(netlist, roots):
    cone, pending = set(), list(roots)
    while pending:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                continue
            for other, nets in pins.items():
                if netlist.direction(master, other) == "output":
                    pending += nets
    return cone


def fanin_keys(netlist, net):
    keys, seen, pending = set(), set(), [net]
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net not in netlist.driver:
            keys.add("port " + net)
            continue
        name, pin, bit, width = netlist.driver[net]
        master, pins = netlist.cells[name]
        if SEQUENTIAL.match(master):
            suffix = f"[{width - 1 - bit}]" if width > 1 else ""
            keys.add(f"cut {name} {pin}{suffix}")
            continue
        pending += [nets[0] for other, nets in pins.items() if netlist.direction(master, other) == "input"]
    return keys


def ones(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist at rectification points")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--probe-old", required=True, help="netlist of the old sources with probe ports")
    parser.add_argument("--probe-new", required=True, help="netlist of the changed sources with probe ports")
    parser.add_argument("--target", required=True, help="netlist of the changed sources, for the check")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signal", action="append", required=True,
                        help="probe whose nets are replaced by the new value (fire)")
    parser.add_argument("--gate", action="append", default=[], metavar="SIGNAL=TERM",
                        help="the new SIGNAL is the old one ANDed with the probe TERM, so each root gets one gate")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch cells and nets")
    parser.add_argument("--words", type=int, default=128, help="64-bit words of patterns for the matches")
    parser.add_argument("--check-words", type=int, default=512, help="64-bit words of each pattern set of the check")
    parser.add_argument("--match", choices=["any", "probes"], default="any",
                        help="stop the new logic at any net of the same signature, or at probed signals alone")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", help="patched netlist, for a look at the patch (not for the proof)")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Netlist(args.layout, library)
    old = Netlist(args.probe_old, library)
    new = Netlist(args.probe_new, library)
    patterns = Patterns("match", args.words)
    layout_sim = Simulation(layout, patterns)
    old_sim = Simulation(old, patterns)
    new_sim = Simulation(new, patterns)
    summary = {"patterns": args.words * 64, "probes": {}}

    # scan enable nets are held at 0 and never matched
    scan_nets = fanout_cone(layout, ["scan_en"])
    signatures = {}
    for net in sorted(layout.driver) + layout.inputs:
        if net not in scan_nets:
            signatures[net] = layout_sim.value(net)

    # rectification points
    # every net of the layout that carries a replaced signal or its complement, back to the first of a
    # repeater chain, is a root, and its loads move to the new value
    by_key = {}
    for net, words in signatures.items():
        by_key.setdefault(key(words), []).append(net)
    candidates = {}
    for port in probe_bits(old):
        words = old_sim.value(old.resolve(port))
        matches = [] if constant(words) else sorted(by_key.get(key(words), []) + by_key.get(key(~words), []))
        summary["probes"][port] = {"matches": len(matches), "first": matches[:1],
                                   "changed": key(words) != key(new_sim.value(new.resolve(port)))}
        candidates[port] = (words, matches)
    # Partial terms of the signal that carry it in ordinary states (the uniform words) are roots too. A
    # gate on a term that the signal does not need shows up in the check below.
    roots = []
    uniform = slice(0, args.words // 4)
    for signal in args.signal:
        port = PROBE + signal
        words, matches = candidates.get(port, (None, []))
        if not matches:
            raise SystemExit(f"patch: no net of the layout carries {signal}")
        loose = {key(words[uniform]), key(~words[uniform])}
        matches = sorted(net for net, value in signatures.items() if key(value[uniform]) in loose)
        for net in matches:
            driver = layout.driver.get(net)
            if driver:
                master, pins = layout.cells[driver[0]]
                source = pins.get("A", [None])[0]
                if REPEATER.match(master) and source in matches:
                    continue
            roots.append((port, net, key(signatures[net][uniform]) != key(words[uniform])))
    # a root behind another one takes the change through it, so its own gate would only lengthen the path
    behind = set()
    for port, net, invert in roots:
        behind |= fanout_cone(layout, [net]) - {net}
    roots = [root for root in roots if root[1] not in behind]
    summary["roots"] = [{"net": net, "signal": port, "inverted": inverted} for port, net, inverted in roots]
    cone = fanout_cone(layout, [net for _, net, _ in roots])

    cells, flops = [], []
    resolved = {}
    inverters = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def inverted(net):
        if net not in inverters:
            inverters[net] = fresh("net")
            cells.append((fresh("cell"), "INVx1_ASAP7_75t_R", {"A": net, "Y": inverters[net]}))
        return inverters[net]

    # the new logic stops only at the nets of probed signals, at registers, macros and clock gates that the
    # layout has too, and at ports
    # any other net with the same signature may differ from it where random patterns never reach, such as
    # the top bits of a sum of 128 flags
    def build(net, anchors):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            raise SystemExit(f"patch: the new logic needs a constant ({net}), which this stage doesn't tie")
        if net in anchors:
            target, invert = anchors[net]
            resolved[net] = inverted(target) if invert else target
            return resolved[net]
        words = key(new_sim.value(net))
        if args.match == "any" and words in anchors["exact"]:
            resolved[net] = anchors["exact"][words]
            return resolved[net]
        if args.match == "any" and words in anchors["complement"]:
            resolved[net] = inverted(anchors["complement"][words])
            return resolved[net]
        if net not in new.driver:
            if net not in layout.inputs:
                raise SystemExit(f"patch: port {net} is missing from the layout")
            resolved[net] = net
            return net
        name, pin, bit, width = new.driver[net]
        master, pins = new.cells[name]
        if SEQUENTIAL.match(master) and name in layout.cells:
            nets = layout.cells[name][1].get(pin)
            if not nets or key(layout_sim.value(nets[bit])) != key(new_sim.value(net)):
                raise SystemExit(f"patch: {name}/{pin} differs between the layout and the new netlist")
            resolved[net] = nets[bit]
            return resolved[net]
        output = fresh("net")
        resolved[net] = output
        if FLOP.match(master):
            if name in layout.cells:
                raise SystemExit(f"patch: register {name} keeps its name but its output has no match")
            flops.append((name, master, pins, output))
            return output
        if SEQUENTIAL.match(master):
            raise SystemExit(f"patch: new {master} {name} is not supported")
        connections = {}
        for other, nets in pins.items():
            if new.direction(master, other) == "output":
                connections[other] = output if other == pin else fresh("net")
        for other, nets in pins.items():
            if new.direction(master, other) == "input":
                connections[other] = build(nets[0], anchors)
        cells.append((fresh("cell"), master, connections))
        return output

    # new values from the nets that the change leaves alone
    # with a gate, the old driver of each root stays and one AND (OR for a complement root) follows it,
    # so the fanout of the old signal keeps its buffering
    def find_anchors(allowed):
        found = {"exact": {}, "complement": {}}
        for net in sorted(allowed):
            if net in signatures and not constant(signatures[net]):
                found["exact"].setdefault(key(signatures[net]), net)
                found["complement"].setdefault(key(~signatures[net]), net)
        for port in probe_bits(new):
            if port not in candidates or port in {PROBE + signal for signal in args.signal}:
                continue
            words = new_sim.value(new.resolve(port))
            for net in candidates[port][1]:
                if net in allowed and key(signatures[net]) in (key(words), key(~words)):
                    found[new.resolve(port)] = (net, key(signatures[net]) != key(words))
                    break
        return found

    outside = find_anchors({net for net in signatures if net not in cone})
    summary["anchors_before"] = {net: target for net, target in outside.items() if net not in ("exact", "complement")}
    gates = dict(item.split("=", 1) for item in args.gate)
    moves, inserts = [], []
    for port, net, invert in roots:
        signal = port[len(PROBE):]
        if signal in gates:
            term = new.resolve(PROBE + gates[signal])
            old_words = old_sim.value(old.resolve(port))
            if key(new_sim.value(new.resolve(port))) != key(old_words & new_sim.value(term)):
                raise SystemExit(f"patch: the new {signal} is not the old one ANDed with {gates[signal]}")
            value = build(term, outside)
            inserts.append((net, fresh("net"), fresh("cell"), "OR2x2_ASAP7_75t_R" if invert else "AND2x2_ASAP7_75t_R",
                            inverted(value) if invert else value))
        else:
            value = build(new.resolve(port), outside)
            moves.append((net, inverted(value) if invert else value))

    # the next state of new registers may read nets behind the roots, which carry the new values once the
    # loads have moved
    overrides = {}
    for port, net, invert in roots:
        signal = port[len(PROBE):]
        if signal in gates:
            term = new_sim.value(new.resolve(PROBE + gates[signal]))
            overrides[net] = signatures[net] | ~term if invert else signatures[net] & term
        else:
            words = new_sim.value(new.resolve(port))
            overrides[net] = ~words if invert else words
    patched_sim = Simulation(layout, patterns, overrides)
    for net in cone:
        if net not in scan_nets:
            signatures[net] = patched_sim.value(net)
    everything = find_anchors(set(signatures))
    summary["anchors_after"] = {net: target for net, target in everything.items() if net not in ("exact", "complement")}

    clock_leaves = {}
    for name, (master, pins) in layout.cells.items():
        if FLOP.match(master) and "CLK" in pins:
            clock_leaves.setdefault(pins["CLK"][0], name)
    full = set(FULL_LEAVES)
    if FULL_LEAF_OF in layout.cells:
        full.add(layout.cells[FULL_LEAF_OF][1]["CLK"][0])
    flop_lines = []
    index = 0
    while index < len(flops):
        name, master, pins, output = flops[index]
        index += 1
        data = build(pins["D"][0], everything)
        clock = new_sim.value(pins["CLK"][0])
        leaves = sorted(net for net in clock_leaves if net not in full and net.startswith("clknet_leaf")
                        and key(layout_sim.value(net)) == key(clock))
        if not leaves:
            raise SystemExit(f"patch: no clock leaf in the layout for {name}")
        match = re.match(r"DFF([HL])QNx(\d+)_ASAP7_75t_([A-Z]+)$", master)
        if not match:
            raise SystemExit(f"patch: no scan twin for {master}")
        scan_master = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        flop_lines.append((name, scan_master, data, output, leaves))

    # the patched netlist, checked against the target at every compare point with patterns of their own
    for net, target in moves:
        for name, pin in layout.loads.get(net, []):
            master, pins = layout.cells[name]
            pins[pin] = [target if bit == net else bit for bit in pins[pin]]
        if net in layout.outputs:
            raise SystemExit(f"patch: root {net} is an output port, which this stage can't move")
    for root, source, name, master, term in inserts:
        driver, pin, bit, width = layout.driver[root]
        layout.cells[driver][1][pin] = [source]
        cells.append((name, master, {"A": source, "B": term, "Y": root}))
    for name, master, connections in cells:
        layout.cells[name] = (master, {pin: [net] for pin, net in connections.items()})
    for name, master, data, output, leaves in flop_lines:
        layout.cells[name] = (master, {"CLK": [leaves[0]], "D": [data], "QN": [output]})
    layout.index()
    target = Netlist(args.target, library)
    layout_points = compare_points(layout)
    target_points = compare_points(target)
    unpaired = sorted("/".join(point) for point in target_points if point not in layout_points)
    checks = [Patterns("check", args.check_words)]
    summary["held"] = {}
    for signal in args.signal:
        port = PROBE + signal
        words = old_sim.value(old.resolve(port))
        positions = np.flatnonzero(np.unpackbits(words.view(np.uint8), bitorder="little"))
        if len(positions) < 4:
            raise SystemExit(f"patch: {signal} is high in {len(positions)} patterns, too few to hold it")
        held = Held(f"held {signal}", args.check_words, patterns, fanin_keys(old, old.resolve(port)), positions)
        checks.append(held)
        summary["held"][signal] = {
            "high_in_match_patterns": len(positions), "support": len(held.support),
            "old_high": ones(Simulation(old, held).value(old.resolve(port))),
            "new_differs": ones(Simulation(old, held).value(old.resolve(port)) ^ Simulation(new, held).value(new.resolve(port)))}
    differ = set()
    for check in checks:
        patched_sim = Simulation(layout, check)
        target_sim = Simulation(target, check)
        for point, net in sorted(target_points.items()):
            if point in layout_points and key(patched_sim.value(layout_points[point])) != key(target_sim.value(net)):
                differ.add("/".join(point))
    differ = sorted(differ)
    extra = sorted("/".join(point) for point in layout_points if point not in target_points)
    summary.update({"gates": len(cells), "registers": [line[0] for line in flop_lines],
                    "inverters": len(inverters), "moved_loads": sum(len(layout.loads.get(t, [])) for _, t in moves),
                    "check_patterns": sum(check.words * 64 for check in checks), "compare_points": len(target_points),
                    "differ": differ, "unpaired_target": unpaired, "unpaired_layout": extra})
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"patch: {len(roots)} roots, {len(cells)} gates, {len(flop_lines)} new registers, "
          f"{len(target_points)} compare points, {len(differ)} differ, {len(unpaired)} + {len(extra)} unpaired")
    if differ or unpaired:
        raise SystemExit(f"patch: the patched netlist differs from the target: {(differ + unpaired)[:8]}")

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco/patch.py from {Path(args.probe_new).name} against {Path(args.layout).name}\n")
        for root, source, name, master, term in inserts:
            out.write(f"eco_gate {{{root}}} {{{source}}} {{{name}}} {master} {{{term}}}\n")
        for name, master, connections in cells:
            if any(name == insert[2] for insert in inserts):
                continue
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            out.write(f"eco_cell {{{name}}} {master} {{{pairs}}}\n")
        for name, master, data, output, leaves in flop_lines:
            out.write(f"eco_flop {{{name}}} {master} {{{data}}} {{{output}}} {{{' '.join('{' + leaf + '}' for leaf in leaves)}}}\n")
        for net, target in moves:
            out.write(f"eco_move {{{net}}} {{{target}}}\n")


if __name__ == "__main__":
    sys.exit(main())
