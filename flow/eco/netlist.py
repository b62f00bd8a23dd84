import gzip
import re
from pathlib import Path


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
