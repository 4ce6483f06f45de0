"""Flat gate-level netlist reader."""

import re

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s{}]+")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s+)?(\\\S+|[\w$]+)\s*$")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    # Drop the escape of an identifier, and its closing space
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def passes_through(cell):
    # Name the output pin and inversion of a buffer, inverter or assignment
    if cell == "assign" or BUFFER.search(cell):
        return "X", 0
    if INVERTER.search(cell):
        return "Y", 1
    return None, 0


def read_lef_pins(paths):
    # Output pins of every macro in the LEF files
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            stripped = statement.strip()
            if stripped.startswith("endmodule"):
                stripped = stripped[len("endmodule"):].strip()
            if not stripped:
                continue
            word = stripped.split(None, 1)[0]
            if word == "module":
                continue
            declaration = DECLARATION.match(stripped)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                if kind != "wire":
                    name = plain(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            assignment = ASSIGNMENT.match(stripped + " ")
            if assignment:
                # Keep a plain assignment as a buffer from the right side to the left
                target, source = (plain(side) for side in assignment.groups())
                self.cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
                continue
            if word in KEYWORDS:
                raise ValueError(f"unread statement in {path}: {stripped[:80]}")
            match = STATEMENT.match(stripped)
            if not match:
                raise ValueError(f"unread statement in {path}: {stripped[:80]}")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body + " "):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in NET.findall(net[1:-1] + " ")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (cell, pins)

    def index(self, outputs):
        # Sort every pin into the driver or the loads of its net
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            if cell == "assign":
                self.drivers[pins["X"]] = (name, "X")
                self.loads.setdefault(pins["A"], []).append((name, "A"))
                continue
            if cell not in outputs:
                raise ValueError(f"cell {cell} of {name} is in no LEF")
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def fan_out(self, net, parity=0, seen=None):
        # Every load of a net, through buffers and inverters, with its inversion
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.loads.get(net, []):
            cell, pins = self.cells[inst]
            output, inverts = passes_through(cell)
            if output and pin == "A":
                if pins.get(output):
                    found += self.fan_out(pins[output], parity ^ inverts, seen)
            else:
                found.append((inst, pin, parity))
        return found

    def source_of(self, net):
        # Walk back through buffers and inverters to the driving cell or input port
        parity = 0
        for _ in range(100):
            if self.ports.get(net) == "input":
                return ("port", net), parity
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity
            cell, pins = self.cells[driver[0]]
            output, inverts = passes_through(cell)
            if not output:
                return driver, parity
            parity ^= inverts
            net = pins.get("A")
        return None, parity
