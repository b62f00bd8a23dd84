#!/usr/bin/env python3
import argparse
import json
import re
import sys

sys.setrecursionlimit(10000)
from pathlib import Path

from netlist import Netlist, read_liberty


def fail(message):
    raise SystemExit(f"splice: {message}")


def bits_of(text):
    match = re.fullmatch(r"(\S+?)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    match = re.fullmatch(r"(\S+?)\[([\d,]+)\]", text)
    if match:
        return [f"{match.group(1)}[{index}]" for index in match.group(2).split(",")]
    return [text]


# the specification names each port of the gate module once, and FLOPS is NAME, NAME[H:L] or NAME[a,b,..],
# bit 0 of the port first
# input PORT register FLOPS      the QN output of each flop whose instance name is NAME[i]$...
# input PORT dnet FLOPS          the net on the D pin of each flop
# input PORT tree FLOPS PIN      from the cell that drives the D pin of each flop, the net on its pin PIN,
#                                followed back through buffers and inverters to the first other cell, in the
#                                polarity of the net on PIN
# input PORT qtree FLOPS         the QN output of each flop, as the start of a tree in the polarity of the flop
# input PORT net NET             a net of the layout
# input PORT port PORTS          the net of each input port of the layout, followed through its input buffers
# output PORT pin INST PIN       the pin leaves its net and takes the port
# output PORT dcell FLOPS PIN    the same for the pin PIN of the cell that drives the D pin of each flop, found
#                                back through buffers
# output PORT dpin FLOPS         the D pin of each flop takes the port
# output PORT replaces INPUT     every load of each net of the input port INPUT takes the port
# output PORT replaces-dnet FLOPS  every load of the net on the D pin of each flop takes the port
# output PORT toward TREE PATTERN..  the loads on the buffer and inverter tree of each bit of an input port of
#                                    kind tree take the port, each in the polarity of its net. A tree that
#                                    starts at a gate belongs to that bit alone, and every load moves. A tree
#                                    that starts at a register output is shared, and a load moves only if the
#                                    registers ahead of it are one for each of some of the patterns ({i} in a
#                                    pattern is the bit of the port, {h} is i / 8 mod 2, {b} is i mod 8, * any
#                                    text)
# output PORT toward-all TREE PATTERN..  each load on the trees of an input port of kind tree or qtree whose
#                                    registers ahead all match one of the patterns takes the port, each in
#                                    the polarity of its net
INPUT_KINDS = {"register": 4, "dnet": 4, "tree": 5, "qtree": 4, "net": 4, "port": 4}
OUTPUT_KINDS = {"pin": 5, "dcell": 5, "dpin": 4, "replaces": 4, "replaces-dnet": 4}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_spec(path):
    inputs, outputs = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "input" and len(words) > 2 and INPUT_KINDS.get(words[2]) == len(words):
            inputs[words[1]] = words[2:]
        elif words[0] == "output" and len(words) > 2 and OUTPUT_KINDS.get(words[2]) == len(words):
            outputs[words[1]] = words[2:]
        elif words[0] == "output" and len(words) > 4 and words[2] in ("toward", "toward-all"):
            outputs[words[1]] = words[2:]
        else:
            fail(f"{path}:{number}: can't read '{line}'")
    return inputs, outputs


def flop_of(layout, bit):
    names = [name for name in layout.cells if name.startswith(bit + "$")]
    if len(names) != 1:
        fail(f"{len(names)} flops named {bit}$... in the layout")
    return names[0]


def flop_pin_nets(layout, text, pin):
    nets = []
    for bit in bits_of(text):
        name = flop_of(layout, bit)
        master, pins = layout.cells[name]
        if pin not in pins:
            fail(f"flop {name} ({master}) has no connected pin {pin}")
        nets.append(pins[pin][0])
    return nets


def tree_roots(layout, text, pin):
    roots = []
    for net in flop_pin_nets(layout, text, "D"):
        driver = layout.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        master, pins = layout.cells[driver[0]]
        if pin not in pins:
            fail(f"{driver[0]} ({master}) has no pin {pin}")
        net = pins[pin][0]
        inverted = 0
        while True:
            driver = layout.driver.get(net)
            if driver is None:
                fail(f"net {net} has no driver")
            master, pins = layout.cells[driver[0]]
            if REPEATER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                net = pins["A"][0]
                inverted ^= 1
            else:
                break
        roots.append((net, inverted))
    return roots


def output_nets(layout, name):
    master, pins = layout.cells[name]
    return [nets[0] for pin, nets in pins.items() if layout.direction(master, pin) == "output"]


# a port's net, or the net beyond the buffers that are its only load
def port_nets(layout, text):
    nets = []
    for bit in bits_of(text):
        if bit not in layout.inputs:
            fail(f"{bit} is no input port of the layout")
        net = bit
        while True:
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and REPEATER.match(layout.cells[loads[0][0]][0]):
                net = output_nets(layout, loads[0][0])[0]
            else:
                break
        nets.append(net)
    return nets


# the buffer and inverter tree below a net, each net with its polarity against the root
def tree_nets(layout, root):
    nets = [(root, 0)]
    for net, inverted in nets:
        for name, _ in layout.loads.get(net, []):
            master = layout.cells[name][0]
            if REPEATER.match(master):
                nets += [(output, inverted) for output in output_nets(layout, name)]
            elif INVERTER.match(master):
                nets += [(output, inverted ^ 1) for output in output_nets(layout, name)]
    return nets


# registers ahead of a cell, up to the first register on each path, or None for more than a few or a port
AHEAD_LIMIT = 4096


def registers_ahead(layout, name, memo):
    if name in memo:
        return memo[name]
    memo[name] = None
    found = set()
    for net in output_nets(layout, name):
        if net in layout.outputs:
            return None
        for load, _ in layout.loads.get(net, []):
            if SEQUENTIAL.match(layout.cells[load][0]):
                found.add(load.split("$", 1)[0])
            else:
                ahead = registers_ahead(layout, load, memo)
                if ahead is None:
                    return None
                found |= ahead
            if len(found) > AHEAD_LIMIT:
                return None
    memo[name] = frozenset(found)
    return memo[name]


def matches(register, pattern):
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), register) is not None


# every cell statement of the netlist text, by instance name
def statement_spans(text):
    spans = {}
    for match in re.finditer(r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|[A-Za-z_][\w\[\]]*)[ \t]*\(", text):
        name = match.group(1)
        name = name[1:] if name.startswith("\\") else name
        spans[name] = (match.start(), text.index(");", match.end()) + 2)
    return spans


def main():
    parser = argparse.ArgumentParser(description="splice a gate module into a netlist by named registers, nets and pins")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--gates", required=True, help="netlist of the gate module")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with the gates spliced in")
    parser.add_argument("--tcl", required=True, help="database edits for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Netlist(args.layout, library)
    gates = Netlist(args.gates, library)
    inputs, outputs = read_spec(args.spec)

    ports = set(gates.inputs) | set(gates.outputs)
    named = set()
    for port in list(inputs) + list(outputs):
        named |= set(gates.widths.get(port, [port]))
    if named != ports:
        fail(f"ports of the gate module without a line in the specification: {sorted(ports - named)}; "
             f"lines without a port: {sorted(named - ports)}")

    # module ports to layout nets
    def port_bits(port):
        return sorted(gates.widths.get(port, [port]),
                      key=lambda bit: int(re.sub(r".*\[(\d+)\]$", r"\1", bit)) if bit.endswith("]") else 0)

    # a gate reads a tree in the tree's own polarity: from its first net of that polarity, or through an
    # inverter of its own
    input_inverters = []

    def true_net(root, inverted):
        for net, polarity in tree_nets(layout, root):
            if polarity ^ inverted == 0:
                return net
        input_inverters.append(root)
        return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', root).strip('_')}_true"

    bound = {}
    trees = {}
    for port, (kind, *words) in inputs.items():
        if kind == "register":
            nets = flop_pin_nets(layout, words[0], "QN")
        elif kind == "dnet":
            nets = flop_pin_nets(layout, words[0], "D")
        elif kind == "qtree":
            trees[port] = [(net, 1) for net in flop_pin_nets(layout, words[0], "QN")]
            nets = [true_net(root, inverted) for root, inverted in trees[port]]
        elif kind == "tree":
            trees[port] = tree_roots(layout, words[0], words[1])
            nets = [true_net(root, inverted) for root, inverted in trees[port]]
        elif kind == "port":
            nets = port_nets(layout, words[0])
        else:
            if words[0] not in layout.driver:
                fail(f"net {words[0]} has no driver in the layout")
            nets = [words[0]]
        if len(nets) != len(port_bits(port)):
            fail(f"port {port} has {len(port_bits(port))} bits and {words[0]} {len(nets)}")
        bound.update(zip(port_bits(port), nets))

    moves = []
    inverters = {}
    memo = {}
    for port, (kind, *words) in outputs.items():
        bits = port_bits(port)
        new = [f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', bit).strip('_')}" for bit in bits]
        bound.update(zip(bits, new))
        if kind == "pin":
            instance, pin = words
            if instance not in layout.cells:
                fail(f"no instance {instance} in the layout")
            master, pins = layout.cells[instance]
            if pin not in pins or layout.direction(master, pin) != "input":
                fail(f"{instance} ({master}) has no input pin {pin}")
            targets = [[(instance, pin, pins[pin][0])]]
        elif kind == "dcell":
            targets = []
            for net in flop_pin_nets(layout, words[0], "D"):
                driver = layout.driver.get(net)
                while driver is not None and REPEATER.match(layout.cells[driver[0]][0]):
                    driver = layout.driver.get(layout.cells[driver[0]][1]["A"][0])
                if driver is None:
                    fail(f"net {net} has no driver")
                master, pins = layout.cells[driver[0]]
                if words[1] not in pins or layout.direction(master, words[1]) != "input":
                    fail(f"{driver[0]} ({master}) has no input pin {words[1]}")
                targets.append([(driver[0], words[1], pins[words[1]][0])])
        elif kind in ("toward", "toward-all"):
            if words[0] not in trees:
                fail(f"output {port} goes toward {words[0]}, which is no input port of kind tree")
            targets = []
            for index, (root, inverted) in enumerate(trees[words[0]]):
                patterns = [pattern.replace("{i}", str(index)).replace("{h}", str(index // 8 % 2))
                            .replace("{b}", str(index % 8)) for pattern in words[1:]]
                driver = layout.driver.get(root)
                shared = driver is None or SEQUENTIAL.match(layout.cells[driver[0]][0])
                every = kind == "toward-all"
                loads = []
                for net, polarity in tree_nets(layout, root):
                    for name, pin in layout.loads.get(net, []):
                        master = layout.cells[name][0]
                        if REPEATER.match(master) or INVERTER.match(master):
                            continue
                        if every:
                            ahead = registers_ahead(layout, name, memo)
                            if not ahead or not all(any(matches(register, pattern) for pattern in patterns)
                                                    for register in ahead):
                                continue
                        elif shared:
                            ahead = registers_ahead(layout, name, memo)
                            hits = [sum(matches(register, pattern) for register in ahead or ()) for pattern in patterns]
                            if not ahead or max(hits) > 1 or sum(hits) != len(ahead):
                                continue
                        loads.append((name, pin, net, polarity ^ inverted))
                if not loads:
                    fail(f"no load of {root} leads only to {' '.join(patterns)}")
                targets.append(loads)
        elif kind == "dpin":
            targets = [[(flop_of(layout, bit), "D", net)]
                       for bit, net in zip(bits_of(words[0]), flop_pin_nets(layout, words[0], "D"))]
        else:
            if kind == "replaces":
                if words[0] not in inputs:
                    fail(f"output {port} replaces {words[0]}, which is no input port")
                olds = [bound[bit] for bit in port_bits(words[0])]
            else:
                olds = flop_pin_nets(layout, words[0], "D")
            targets = [[(instance, pin, old) for instance, pin in layout.loads.get(old, [])] for old in olds]
            for old, loads in zip(olds, targets):
                if not loads:
                    fail(f"net {old} has no loads to move")
                if old in layout.outputs:
                    fail(f"net {old} reaches a port, which this stage can't move")
        if len(targets) != len(bits):
            fail(f"port {port} has {len(bits)} bits and {words[0]} {len(targets)}")
        # a load on a net of the other polarity takes the port through an inverter of its own bit
        for net, loads in zip(new, targets):
            for instance, pin, old, *inverted in loads:
                if inverted and inverted[0]:
                    inverters[net] = f"{net}_n"
                    moves.append((instance, pin, old, f"{net}_n"))
                else:
                    moves.append((instance, pin, old, net))

    def net_of(net):
        if net in bound:
            return bound[net]
        if net.startswith("1'b"):
            fail("the gate module ties a pin to a constant, which the layout stage can't place")
        return f"{args.prefix}_n{re.sub(r'[^A-Za-z0-9]', '_', net)}"

    cells = []
    for name, (master, pins) in sorted(gates.cells.items()):
        if master not in library:
            fail(f"cell {master} of the gate module is not in the libraries")
        connections = {pin: net_of(nets[0]) for pin, nets in pins.items()}
        for pin, nets in pins.items():
            if len(nets) != 1:
                fail(f"pin {name}/{pin} of the gate module is a bus")
        cells.append((f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', name.strip('_'))}", master, connections))
    inverter_master = next(name for name in sorted(library) if name.startswith("INVx2_ASAP7_75t_R"))
    for net, inverted in sorted(inverters.items()):
        cells.append((f"{inverted}_inv", inverter_master, {"A": net, "Y": inverted}))
    for root in input_inverters:
        name = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', root).strip('_')}_true"
        cells.append((f"{name}_inv", inverter_master, {"A": root, "Y": name}))
    new_nets = sorted({net for _, _, connections in cells for net in connections.values()} - set(layout.driver)
                      - set(layout.loads))

    # netlist
    text = Path(args.layout).read_text()
    spans = statement_spans(text)
    edits = {}
    for instance, pin, old, new in moves:
        if instance not in spans:
            fail(f"no instance {instance} in the layout netlist")
        edits.setdefault(instance, []).append((pin, old, new))
    pieces, last = [], 0
    for instance in sorted(edits, key=lambda name: spans[name][0]):
        start, end = spans[instance]
        statement = text[start:end]
        for pin, old, new in edits[instance]:
            pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(old if re.fullmatch(r"[\w\[\]]+", old) else "\\" + old + " ")
                                 + r"\s*\)")
            statement, count = pattern.subn(f".{pin}({new})", statement)
            if count != 1:
                fail(f"pin {instance}/{pin} on {old} not found in the netlist text")
        pieces += [text[last:start], statement]
        last = end
    text = "".join(pieces) + text[last:]
    # nets are declared ahead of the first cell, since a net used before its declaration is implicit
    declarations = list(re.finditer(r"(?m)^\s*(wire|input|output|inout)\b[^;]*;[ \t]*\n", text))
    if not declarations:
        fail("no declarations in the layout netlist")
    place = declarations[-1].end()
    text = text[:place] + "".join(f"  wire {net};\n" for net in new_nets) + text[place:]
    lines = []
    for name, master, connections in cells:
        pins = ", ".join(f".{pin}({net})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {name} ({pins});")
    tail = text.rindex("endmodule")
    text = text[:tail] + "\n".join(lines) + "\n" + text[tail:]
    Path(args.netlist).write_text(text)

    # database edits
    tcl = []
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        tcl.append(f"eco_cell {name} {master} {{{pins}}}")
    for instance, pin, old, new in moves:
        tcl.append(f"eco_pin {{{instance}}} {pin} {{{new}}}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    summary = {"cells": len(cells), "masters": sorted({master for _, master, _ in cells}),
               "bound": {bit: bound[bit] for bit in sorted(bound)},
               "moved_pins": [f"{instance}/{pin}: {old} -> {new}" for instance, pin, old, new in moves]}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"splice: {len(cells)} cells, {len(moves)} pins moved")


if __name__ == "__main__":
    sys.exit(main())
