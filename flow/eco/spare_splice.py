#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

from netlist import Netlist, read_liberty
from splice import fail, flop_of, flop_pin_nets, statement_spans


# places of the instances of a DEF, in um, by the names that the netlist uses
def read_places(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


# the specification names each port of the gate module once, bit 0 of the port first
# input PORT register FLOPS    the QN output of each flop whose instance name is NAME[i]$...
# input PORT dnet FLOPS        the net on the D pin of each flop
# output PORT pin INST PIN     the pin leaves its net and takes the port
# output PORT flop INST PIN    a free spare flop takes the port on its D pin, so that it holds the value of the
#                              register that the sources have there; the scan flop has an inverted output alone,
#                              so a spare inverter follows it, and the pin leaves its net and takes the inverter's
# output PORT flop INST PIN REG  the same, where REG names the register of the sources that the flop stands
#                              for: the summary lists it, and flow/eco/name_flops.py gives the flop that name
#                              in a copy of a netlist for the proofs, so that they pair the two registers by
#                              name (they still prove them equal)
SHAPES = {("input", "register"): (4,), ("input", "dnet"): (4,), ("output", "pin"): (5,), ("output", "flop"): (5, 6)}


def read_spec(path):
    inputs, outputs = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3 or len(words) not in SHAPES.get((words[0], words[2]), ()):
            fail(f"{path}:{number}: can't read '{line.strip()}'")
        (inputs if words[0] == "input" else outputs)[words[1]] = words[2:]
    return inputs, outputs


def clock_domain(layout, name):
    net = layout.cells[name][1].get("CLK", [""])[0]
    return "hclk" if "hclk" in net else "clk" if re.search(r"(^|_)clk$", net) else ""


def cluster_of(name):
    return re.sub(r"^spare_(.*)_\d+$", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="map a gate module onto the free spare cells of a layout")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
    parser.add_argument("--gates", required=True, help="netlist of the gate module, in the spare masters alone")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with the spares rewired")
    parser.add_argument("--tcl", required=True, help="database edits for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Netlist(args.layout, library)
    gates = Netlist(args.gates, library)
    places = read_places(args.def_file)
    inputs, outputs = read_spec(args.spec)

    def port_bits(port):
        return sorted(gates.widths.get(port, [port]),
                      key=lambda bit: int(re.sub(r".*\[(\d+)\]$", r"\1", bit)) if bit.endswith("]") else 0)

    ports = set(gates.inputs) | set(gates.outputs)
    named = set()
    for port in list(inputs) + list(outputs):
        named |= set(port_bits(port))
    if named != ports:
        fail(f"ports of the gate module without a line in the specification: {sorted(ports - named)}; "
             f"lines without a port: {sorted(named - ports)}")

    # module ports to layout nets, each with the place of its driver or load
    bound, anchors = {}, {}
    for port, (kind, *words) in inputs.items():
        nets = flop_pin_nets(layout, words[0], "QN" if kind == "register" else "D")
        if len(nets) != len(port_bits(port)):
            fail(f"port {port} has {len(port_bits(port))} bits and {words[0]} {len(nets)}")
        for bit, net in zip(port_bits(port), nets):
            bound[bit] = net
            anchors[bit] = places[layout.driver[net][0] if kind == "register" else flop_of(layout, words[0])][:2]
    moves = []
    flops = {}
    registers = {}
    for port, (kind, *words) in outputs.items():
        if len(port_bits(port)) != 1:
            fail(f"output {port}: a metal-only change drives one named pin from each output")
        instance, pin, *register = words
        if instance not in layout.cells:
            fail(f"no instance {instance} in the layout")
        master, pins = layout.cells[instance]
        if pin not in pins or layout.direction(master, pin) != "input":
            fail(f"{instance} ({master}) has no connected input pin {pin}")
        net = f"{args.prefix}_{port}"
        bound[port] = net
        if kind == "pin":
            anchors[port] = places[instance][:2]
            moves.append((instance, pin, pins[pin][0], net))
        else:
            flops[port] = (instance, pin, pins[pin][0])
            if register:
                registers[port] = register[0]

    def net_of(net):
        if net in bound:
            return bound[net]
        if net.startswith("1'b"):
            fail("the gate module ties a pin to a constant, which a metal-only change can't take")
        return f"{args.prefix}_n{re.sub(r'[^A-Za-z0-9]', '_', net)}"

    # free spares: every input on a tie net of its own cluster, no output connected
    free = {}
    for name, (master, pins) in layout.cells.items():
        if not name.startswith("spare_") or "_tie" in name:
            continue
        outputs_used = [pin for pin in pins if layout.direction(master, pin) == "output"]
        tied = all(re.fullmatch(r"spare_.*_tie\d+_lo", nets[0]) for pin, nets in pins.items()
                   if layout.direction(master, pin) == "input")
        if not outputs_used and tied and name in places:
            free.setdefault(master, []).append(name)

    # a registered output is a spare flop of the clk domain, placed as a gate between its logic and its load
    free_flops = sorted(name for name, (master, pins) in layout.cells.items()
                        if name.startswith("spare_") and master.startswith("SDFH") and name in places
                        and re.fullmatch(r"spare_.*_tie\d+_lo", pins.get("D", [""])[0]) and clock_domain(layout, name) == "clk")
    gate_cells = sorted(gates.cells.items())
    for port, (instance, pin, old) in flops.items():
        gate_cells.append((f"flop_{port}", ("SDFHx1_ASAP7_75t_L", {"D": [port], "QN": [f"{port}_q"]})))
        gate_cells.append((f"inv_{port}", ("INVx1_ASAP7_75t_SL", {"A": [f"{port}_q"], "Y": [f"{port}_inv"]})))
        bound[f"{port}_inv"] = f"{args.prefix}_{port}_inv"
        anchors[f"{port}_inv"] = places[instance][:2]
    gate_master = {name: cell[0] for name, cell in gate_cells}
    gate_pins = {name: cell[1] for name, cell in gate_cells}

    # gate places: the mean of the places they connect to, relaxed a few times from the ports
    position = {name: None for name, _ in gate_cells}
    if not gate_cells:
        fail("the gate module has no cell")
    neighbours = {}
    for name, (master, pins) in gate_cells:
        for pin, nets in pins.items():
            neighbours.setdefault(nets[0], []).append(name)
    for _ in range(50):
        for name, (master, pins) in gate_cells:
            points = []
            for pin, nets in pins.items():
                net = nets[0]
                if net in anchors:
                    points.append(anchors[net])
                points += [position[other] for other in neighbours[net] if other != name and position[other]]
            if points:
                position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # the gates nearest the output take their spares first, so that the last stages stay short
    depth = {}
    def level(name):
        if name not in depth:
            depth[name] = 0
            for pin, nets in gate_pins[name].items():
                if pin in ("Y", "QN"):
                    for load in neighbours.get(nets[0], []):
                        if load != name:
                            depth[name] = max(depth[name], level(load) + 1)
        return depth[name]
    order = sorted((level(name), name) for name, _ in gate_cells)

    assignment = {}
    for _, name in order:
        master = gate_master[name]
        candidates = free_flops if name.startswith("flop_") else free.get(master, [])
        if not candidates:
            fail(f"no free spare {master} is left for gate {name}")
        x, y = position[name]
        best = min(candidates, key=lambda spare: (math.hypot(places[spare][0] - x, places[spare][1] - y), spare))
        candidates.remove(best)
        assignment[name] = best
        if name.startswith("flop_"):
            bound[f"{name[len('flop_'):]}_q"] = layout.cells[best][1]["QN"][0]

    # rewired connections of each used spare; a flop keeps its clock and chain and takes its data input
    edits = {}
    flop_edits = []
    for name, (master, pins) in gate_cells:
        if name.startswith("flop_"):
            port = name[len("flop_"):]
            spare = assignment[name]
            instance, pin, old = flops[port]
            flop_edits.append((spare, "D", layout.cells[spare][1]["D"][0], net_of(port)))
            moves.append((instance, pin, old, net_of(f"{port}_inv")))
            continue
        edits[assignment[name]] = (master, {pin: net_of(nets[0]) for pin, nets in pins.items()})
    new_nets = sorted({net for _, connections in edits.values() for net in connections.values()}
                      - set(layout.driver) - set(layout.loads))

    # netlist
    text = Path(args.layout).read_text()
    spans = statement_spans(text)
    replacements = []
    for spare, (master, connections) in edits.items():
        pins = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(connections.items()))
        replacements.append((spans[spare], f" {master} {spare} ({pins});"))
    for instance, pin, old, new in moves + flop_edits:
        start, end = spans[instance]
        statement = text[start:end]
        pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(old if re.fullmatch(r"[\w\[\]]+", old) else "\\" + old + " ")
                             + r"\s*\)")
        statement, count = pattern.subn(f".{pin}({new})", statement)
        if count != 1:
            fail(f"pin {instance}/{pin} on {old} not found in the netlist text")
        replacements.append(((start, end), statement))
    pieces, last = [], 0
    for (start, end), statement in sorted(replacements):
        pieces += [text[last:start], statement]
        last = end
    text = "".join(pieces) + text[last:]
    declarations = list(re.finditer(r"(?m)^\s*(wire|input|output|inout)\b[^;]*;[ \t]*\n", text))
    place = declarations[-1].end()
    text = text[:place] + "".join(f"  wire {net};\n" for net in new_nets) + text[place:]
    Path(args.netlist).write_text(text)

    # database edits
    tcl = []
    for spare, (master, connections) in sorted(edits.items()):
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        tcl.append(f"eco_spare {spare} {master} {{{pins}}}")
    for instance, pin, old, new in flop_edits + moves:
        tcl.append(f"eco_pin {{{instance}}} {pin} {{{new}}}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    free["SDFHx1_ASAP7_75t_L (clk)"] = free_flops
    left = {master: len(names) for master, names in sorted(free.items())}
    used = [{"gate": name, "spare": assignment[name], "master": gate_master[name], "cluster": cluster_of(assignment[name]),
             "level": level(name), "distance_um": round(math.hypot(places[assignment[name]][0] - position[name][0],
                                                                   places[assignment[name]][1] - position[name][1]), 2)}
            for _, name in order]
    summary = {"spares_used": len(used), "used": used, "free_left": left, "free_left_total": sum(left.values()),
               "bound": {bit: bound[bit] for bit in sorted(bound)},
               "registers": {assignment[f"flop_{port}"]: register for port, register in sorted(registers.items())},
               "moved_pins": [f"{instance}/{pin}: {old} -> {new}" for instance, pin, old, new in flop_edits + moves]}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"spare splice: {len(used)} spares used, {sum(left.values())} left, {len(moves)} pins moved")


if __name__ == "__main__":
    sys.exit(main())
