#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

BENCH = "tests/scan/ren_scan_tb.sv"
BENCH_TOP = "ren_scan_tb"
CHAINS = 9
EXTRA_BITS = 16
DEFAULT_NETLIST = "build/flow/results/asap7/ren/base/3_3_place_gp.v"

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.parent = {}
        self.loads = defaultdict(list)
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                if statement.startswith("module"):
                    raise ValueError(f"{path}: more than one module; a flat netlist is needed")
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            master, name, pins = match.groups()
            name = name.lstrip("\\").strip()
            self.cells[name] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()})
        for name, (master, pins) in self.cells.items():
            if SCAN_FLOP.match(master) and "SI" in pins:
                self.loads[self.find(pins["SI"])].append(name)
            elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
                self.loads[self.find(pins["A"])].append(name)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # scan inputs reached from a net through buffers and inverters, with the
    # number of inverters passed, and whether the net reaches the port
    def reach(self, net, port):
        flops = []
        at_port = None
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.find(port):
                at_port = inversions
            for name in self.loads.get(net, []):
                master, pins = self.cells[name]
                if SCAN_FLOP.match(master):
                    flops.append((name, inversions))
                elif "Y" in pins:
                    pending.append((self.find(pins["Y"]), inversions + bool(INVERTER.match(master))))
        return flops, at_port


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None


def trace(netlist, index):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    port = f"scan_out[{index}]"
    visited = set()
    while True:
        flops, at_port = netlist.reach(net, port)
        if at_port is not None and flops:
            chain.error = f"scan_out[{index}] is taken after flop {len(chain.flops)}, which also feeds {flops[0][0]}"
            return chain
        if at_port is not None and not chain.flops:
            chain.error = f"joins scan_in[{index}] to scan_out[{index}] with no flop"
            return chain
        if at_port is not None:
            chain.inversions += at_port
            return chain
        if not flops:
            where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            chain.error = f"broken after {len(chain.flops)} flops: {where} reaches no scan input and not scan_out[{index}]"
            return chain
        if len(flops) > 1:
            chain.error = f"forks after {len(chain.flops)} flops into {', '.join(name for name, _ in flops[:3])}"
            return chain
        name, inversions = flops[0]
        if name in visited:
            chain.error = f"loops back to {name}"
            return chain
        visited.add(name)
        chain.flops.append(name)
        master, pins = netlist.cells[name]
        if "QN" in pins:
            chain.inversions += inversions + 1
            net = pins["QN"]
        elif "Q" in pins:
            chain.inversions += inversions
            net = pins["Q"]
        else:
            chain.error = f"flop {name} drives nothing"
            return chain


# chain index, clock, length, first flop, last flop, as the stitching writes them
def read_report(path):
    lengths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) != 6:
            raise ValueError(f"{path}: line not understood: {line}")
        lengths[int(fields[1])] = (int(fields[3]), fields[4].replace("\\", ""), fields[5].replace("\\", ""))
    return lengths


def default_report(netlist):
    parts = list(netlist.resolve().parts)
    if "results" not in parts:
        return None
    parts[len(parts) - 1 - parts[::-1].index("results")] = "reports"
    return Path(*parts).parent / "scan_chains.txt"


def cut_copy(source, chain, folder):
    victim = chain.flops[len(chain.flops) // 2]
    text = source.read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(victim) + r"\s*\((?:[^;]*?))\.SI\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", re.S)
    changed, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        raise SystemExit(f"scan shift: could not cut the scan input of {victim}")
    copy = folder / "cut.v"
    copy.write_text(changed)
    print(f"scan shift: chain {chain.index} cut at flop {len(chain.flops) // 2 + 1} of {len(chain.flops)} ({victim}), in {copy}")
    return copy


def simulate(folder, netlist_file, patterns, cycles, timeout):
    models = folder / "cells.v"
    cell_models.write_models(models)
    files = [models] + sorted((ROOT / "sim").glob("*.sv")) + [netlist_file.resolve(), ROOT / BENCH]
    listing = folder / f"{BENCH_TOP}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    pattern_file = folder / "patterns.txt"
    pattern_file.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                    for cycle in range(cycles)))
    log = folder / "run.log"
    command = [str(ROOT / "tools" / "simulate.sh"), str(listing), BENCH_TOP, "gates",
               f"+patterns={pattern_file}", f"+cycles={cycles}"]
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    outputs = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^SCAN (\d+) ([01xzXZ]{9})$", line.strip())
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.strip() == "SCAN DONE":
            done = True
    return status, done, outputs, log


# edges after which the pattern (or its complement) shows at the output
def seen_delay(stream, pattern, limit):
    for delay in range(limit):
        bits = [stream.get(delay + offset, "x") for offset in range(len(pattern))]
        for flip in (0, 1):
            if all(bit == str(value ^ flip) for bit, value in zip(bits, pattern)):
                return delay, flip
    return None, None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the stitched netlist")
    parser.add_argument("netlist", type=Path, nargs="?", default=ROOT / DEFAULT_NETLIST)
    parser.add_argument("--report", type=Path, help="chain report of the stitching (default: beside the results)")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="run on a copy with one scan input of CHAIN cut, which must fail")
    parser.add_argument("--out", type=Path, help="working folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    name = "scan-cut" if args.cut is not None else "scan"
    folder = (args.out or ROOT / "build" / "checks" / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        print(f"scan shift: FAIL, no netlist {args.netlist}")
        return 1

    # structure
    try:
        netlist = Netlist(args.netlist)
    except ValueError as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    chains = [trace(netlist, index) for index in range(CHAINS)]
    report = args.report or default_report(args.netlist)
    expected = {}
    if report and report.is_file():
        try:
            expected = read_report(report)
        except ValueError as error:
            print(f"scan shift: FAIL, {error}")
            return 1
        print(f"scan shift: lengths from {report}")
    elif args.report:
        print(f"scan shift: FAIL, no chain report {args.report}")
        return 1
    else:
        print("scan shift: no chain report, lengths from the netlist alone")
    failures = []
    for chain in chains:
        if chain.index not in expected:
            if report and report.is_file():
                failures.append(f"chain {chain.index} is missing from the report")
            if not chain.error:
                expected[chain.index] = (len(chain.flops), chain.flops[0], chain.flops[-1])
    for chain in chains:
        length, first, last = expected.get(chain.index, (None, None, None))
        if chain.error:
            failures.append(f"chain {chain.index} {chain.error}")
        elif length is None:
            continue
        elif len(chain.flops) != length:
            failures.append(f"chain {chain.index} has {len(chain.flops)} flops in the netlist and {length} in the report")
        elif (chain.flops[0], chain.flops[-1]) != (first, last):
            failures.append(f"chain {chain.index} runs from {chain.flops[0]} to {chain.flops[-1]}, "
                            f"the report from {first} to {last}")

    netlist_file = args.netlist
    if args.cut is not None:
        if chains[args.cut].error:
            print(f"scan shift: FAIL, chain {args.cut} cannot be cut: {chains[args.cut].error}")
            return 1
        netlist_file = cut_copy(args.netlist, chains[args.cut], folder)
        cut = Netlist(netlist_file)
        chains = [trace(cut, index) for index in range(CHAINS)]
        for chain in chains:
            if chain.error:
                failures.append(f"chain {chain.index} {chain.error}")

    # shift: chain + 16 bits in, all of them out again
    generator = random.Random(args.seed)
    patterns = []
    cycles = 1
    for index in range(CHAINS):
        length = expected.get(index, (len(chains[index].flops),))[0]
        bits = [generator.randint(0, 1) for _ in range(length + EXTRA_BITS)]
        patterns.append(bits)
        cycles = max(cycles, 2 * length + EXTRA_BITS)
    padded = [bits + [0] * (cycles - len(bits)) for bits in patterns]
    print(f"scan shift: {cycles} shift cycles at 10 ns, scan_en high, both clocks running")
    status, done, outputs, log = simulate(folder, netlist_file, padded, cycles, args.timeout)
    if status is None:
        failures.append(f"the simulation timed out after {args.timeout} s")
    elif status != 0:
        failures.append(f"the simulator ended with status {status} (log {log})")
    if not done or len(outputs) != cycles:
        failures.append(f"the bench printed {len(outputs)} of {cycles} cycles (log {log})")

    shifted = {}
    print(f"{'chain':>5}  {'flops':>5}  {'inverting':>9}  {'bits':>5}  result")
    for chain in chains:
        index = chain.index
        length = expected.get(index, (len(chain.flops),))[0]
        pattern = patterns[index]
        stream = {edge: bits[index] for edge, bits in outputs.items()}
        flip = None if chain.error else chain.inversions % 2
        early = [edge for edge in range(1, length) if stream.get(edge, "x") not in "xz"]
        arrived = [stream.get(length + offset, "x") for offset in range(len(pattern))]
        matches = {value: all(bit == str(expect ^ value) for bit, expect in zip(arrived, pattern)) for value in (0, 1)}
        if flip is not None:
            good = matches[flip]
        else:
            good = matches[0] or matches[1]
            flip = 0 if matches[0] else 1
        shifted[index] = good and not early
        if shifted[index]:
            result = "pass"
        else:
            delay, seen_flip = seen_delay(stream, pattern, cycles)
            if delay is None:
                result = "FAIL, the pattern never arrives"
            else:
                result = f"FAIL, the pattern arrives after {delay} edges" + (", complemented" if seen_flip else "")
            if early:
                result += f", known output from edge {early[0]}"
            failures.append(f"chain {index}: {result[6:]}")
        polarity = "-" if chain.error else ("yes" if flip else "no")
        print(f"{index:>5}  {length:>5}  {polarity:>9}  {len(pattern):>5}  {result}")

    # the cut must show in a complete shift, in that chain alone
    if args.cut is not None:
        ran = status == 0 and done and len(outputs) == cycles
        others = all(good for index, good in shifted.items() if index != args.cut)
        if ran and others and not shifted[args.cut]:
            print(f"scan shift: PASS, the shift through the cut chain {args.cut} failed and the others passed")
            return 0
        if not ran:
            print(f"scan shift: FAIL, the simulation of the cut netlist did not complete (log {log})")
        elif shifted[args.cut]:
            print(f"scan shift: FAIL, the shift through the cut chain {args.cut} passed")
        else:
            print("scan shift: FAIL, chains other than the cut one failed too")
        return 1
    if failures:
        for failure in failures:
            print(f"scan shift: {failure}")
        print(f"scan shift: FAIL on {args.netlist}")
        return 1
    total = sum(expected[index][0] for index in range(CHAINS))
    print(f"scan shift: PASS on {args.netlist}, {CHAINS} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
