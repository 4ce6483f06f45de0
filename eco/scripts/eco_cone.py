#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import hashlib
import json
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

PHYSICAL_CELL = re.compile(r"__(diode|fill|decap|tapvpwrvgnd|fakediode)")


def log(text):
    print(f"eco_cone: {text}", flush=True)


# Liberty: pin directions, output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                cell["sequential"] = True
            if re.search(r"\bmemory\s*\(", body) or re.search(r"\bbus\s*\(", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                pin_body_top = strip_groups(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body_top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body_top)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# Liberty function to Python, on integers used as bit vectors
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"unknown pin {token} in {text}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"bad function {text}")
    return eval(f"lambda v, M={MASK}: {code}")


# Structural Verilog of one flat module
def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index("module"):text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    statements = split_statements(body)
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [norm(name) for name in split_names(declaration.group(5))]
            if kind in ("input", "output", "inout"):
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = 1 if high >= low else -1
                        for bit in range(low, high + step, step):
                            ports[f"{name}[{bit}]"] = kind
                    else:
                        ports[name] = kind
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assigns.append((norm(assign.group(1)), norm(assign.group(2))))
            continue
        instance = re.match(r"^([\w$]+)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                parts = [norm(part) for part in split_names(value[1:-1])]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin.group(1)}[{index}]"] = part
            elif value:
                pins[pin.group(1)] = norm(value)
        instances[norm(instance.group(2))] = {"cell": instance.group(1), "pins": pins}
    return ports, instances, assigns


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
            continue
        current.append(char)
    statements.append("".join(current))
    return statements


def split_names(text):
    names = []
    for match in re.finditer(r"\\\S+\s|\\\S+$|[\w$\[\]\.]+", text):
        names.append(match.group(0))
    return names


def is_constant(net):
    return re.fullmatch(r"\d*'[bh][01]", net) is not None


def constant_value(net):
    return MASK if net.endswith("1") else 0


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


# Each boundary signal gets blocks of patterns with different densities of
# ones, so that wide decodes and counter limits are reached too
DENSITY_TERMS = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]
BLOCK = WIDTH // len(DENSITY_TERMS)


def seed_value(key):
    digest = hashlib.sha256(key.encode()).digest()

    def word():
        nonlocal digest
        value = 0
        for _ in range(BLOCK // 256):
            digest = hashlib.sha256(digest).digest()
            value = (value << 256) | int.from_bytes(digest, "big")
        return value

    result = 0
    for terms, operation in DENSITY_TERMS:
        block = word()
        for _ in range(terms - 1):
            block = block & word() if operation == "and" else block | word()
        result = (result << BLOCK) | block
    return result & MASK


class Design:
    """A netlist with its drivers, loads, signatures and supports."""

    def __init__(self, name, path, library, boundary_index):
        self.name = name
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.boundary_index = boundary_index
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, instance in self.instances.items():
            cell = library.get(instance["cell"])
            if cell is None:
                raise ValueError(f"{self.name}: cell {instance['cell']} of {name} is not in the Liberty files")
            for pin, net in instance["pins"].items():
                net = self.resolve(net)
                instance["pins"][pin] = net
                if pin.split("[")[0] in cell["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"{self.name}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signature = {}
        self.support = {}
        self.simulate()

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def boundary(self, key):
        if key not in self.boundary_index:
            self.boundary_index[key] = len(self.boundary_index)
        return 1 << self.boundary_index[key]

    def source_key(self, net):
        """Key of a net that no combinational cell drives, or None."""
        if is_constant(net):
            return None
        if net in self.driver:
            name, pin = self.driver[net]
            instance = self.instances[name]
            cell = self.library[instance["cell"]]
            if cell["sequential"] or cell["outputs"].get(pin) is None:
                if re.search(r"__s?df|__s?edf", instance["cell"]):
                    return f"reg:{register_key(name)}:{pin}"
                return f"inst:{name}:{pin}"
            return None
        if self.ports.get(net) == "input":
            return f"port:{net}"
        return f"undriven:{self.name}:{net}"

    def simulate(self):
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net not in state:
                self.visit(net, state, order)
        for net in order:
            self.evaluate(net)

    def visit(self, root, state, order):
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net):
                if state[net] == 1:
                    continue
                continue
            state[net] = 1
            stack.append((net, True))
            if self.source_key(net) is not None or is_constant(net) or net not in self.driver:
                continue
            name, _ = self.driver[net]
            instance = self.instances[name]
            cell = self.library[instance["cell"]]
            for pin in cell["inputs"]:
                input_net = instance["pins"].get(pin)
                if input_net is not None and not state.get(input_net):
                    stack.append((input_net, False))

    def evaluate(self, net):
        if is_constant(net):
            self.signature[net] = constant_value(net)
            self.support[net] = 0
            return
        key = self.source_key(net)
        if key is not None:
            self.signature[net] = seed_value(key)
            self.support[net] = self.boundary(key)
            return
        name, pin = self.driver[net]
        instance = self.instances[name]
        cell = self.library[instance["cell"]]
        function = cell.setdefault("compiled", {}).get(pin)
        if function is None:
            function = compile_function(cell["outputs"][pin], cell["inputs"])
            cell["compiled"][pin] = function
        values = []
        support = 0
        for input_pin in cell["inputs"]:
            input_net = instance["pins"].get(input_pin)
            if input_net is None:
                values.append(0)
                continue
            if input_net not in self.signature:
                self.evaluate(input_net)
            values.append(self.signature[input_net])
            support |= self.support[input_net]
        self.signature[net] = function(values) & MASK
        self.support[net] = support


def read_locations(def_path):
    locations = {}
    ports = {}
    section = None
    scale = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END PINS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    current = match.group(1).replace("\\", "")
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and current:
                    ports[current] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    return locations, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="netlist of the resynthesized design")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-map", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--differs", help="equivalence report whose failing points are registers known to differ")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", required=True, help="patch to write (JSON)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists, for the router")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    scan_map = dict(item.split("=") for item in args.scan_map)
    boundary_index = {}
    log(f"reading {args.old}")
    old = Design("old", args.old, library, boundary_index)
    log(f"{len(old.instances)} cells, {len(old.signature)} nets simulated with {WIDTH} patterns")
    log(f"reading {args.new}")
    new = Design("new", args.new, library, boundary_index)
    log(f"{len(new.instances)} cells, {len(new.signature)} nets simulated")
    locations, port_locations = read_locations(args.def_path)

    # Registers of both netlists by name
    def registers(design):
        found = {}
        for name, instance in design.instances.items():
            if re.search(r"__s?df|__s?edf", instance["cell"]):
                found[register_key(name)] = name
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    missing = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    log(f"registers: {len(old_registers)} in the layout, {len(new_registers)} resynthesized, "
        f"{len(added)} new, {len(missing)} gone")
    if missing:
        sys.exit("eco_cone: registers missing from the new netlist: " + " ".join(missing[:20]))

    # Registers that a comparison of the two synthesized netlists found to
    # differ, by a counterexample
    proved_different = set()
    if args.differs:
        with open(args.differs) as handle:
            report = json.load(handle)
        for point in report["diagnosis"]["failing"]:
            name, _, pin = point["candidate"].rpartition(":")
            if pin != "data":
                sys.exit(f"eco_cone: unexpected failing point {point['candidate']}")
            proved_different.add(register_key(name))
        log(f"{len(proved_different)} registers differ by the equivalence report")

    added_support = 0
    for key in added:
        for pin in ("Q", "Q_N"):
            source = f"reg:{key}:{pin}"
            if source in boundary_index:
                added_support |= 1 << boundary_index[source]

    # Sinks whose function changed: register data and reset pins, macro
    # inputs and output ports. Clock pins are left to the tree.
    changed = []
    for key, new_name in sorted(new_registers.items()):
        new_instance = new.instances[new_name]
        if key not in old_registers:
            continue
        old_instance = old.instances[old_registers[key]]
        for pin, new_net in sorted(new_instance["pins"].items()):
            if pin in ("CLK", "Q", "Q_N"):
                continue
            old_net = old_instance["pins"].get(pin)
            if old_net is None:
                raise ValueError(f"{old_registers[key]} has no pin {pin}")
            differs = (new.signature[new_net] != old.signature[old_net]
                       or new.support[new_net] & added_support
                       or (pin == "D" and key in proved_different))
            if differs:
                changed.append({"kind": "register", "name": old_registers[key], "pin": pin, "net": new_net})
    for name, instance in sorted(new.instances.items()):
        cell = library[instance["cell"]]
        if name in new_registers.values() or not cell["sequential"]:
            continue
        if name not in old.instances:
            sys.exit(f"eco_cone: macro or latch {name} is not in the layout")
        for pin in sorted(instance["pins"]):
            if pin.split("[")[0] not in cell["inputs"]:
                continue
            new_net = instance["pins"].get(pin)
            old_net = old.instances[name]["pins"].get(pin)
            if new_net is None or old_net is None:
                continue
            if "CLK" in pin.upper() or pin in ("GATE", "GCLK"):
                continue
            if new.signature[new_net] != old.signature[old_net]:
                changed.append({"kind": "macro", "name": name, "pin": pin, "net": new_net})
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if port not in old.signature or port not in new.signature:
            continue
        if new.signature[port] != old.signature[port]:
            changed.append({"kind": "port", "name": port, "pin": None, "net": port})
    for item in changed:
        log(f"changed {item['kind']} {item['name']} {item['pin'] or ''}")
    for key in added:
        log(f"new register {new_registers[key]} ({new.instances[new_registers[key]]['cell']})")

    # The layout nets that carry a boundary signal: the source net and the
    # nets behind its non-inverting buffers
    # Clock nets: from every clock pin back through single-input cells
    tree_nets = set()
    work = [net for net, loads in old.loads.items() if any(pin in ("CLK", "GATE") for _, pin in loads)]
    while work:
        net = work.pop()
        if net in tree_nets:
            continue
        tree_nets.add(net)
        if net in old.driver:
            name, _ = old.driver[net]
            instance = old.instances[name]
            cell = library[instance["cell"]]
            if not cell["sequential"] and len(cell["inputs"]) == 1 and cell["inputs"][0] in instance["pins"]:
                work.append(instance["pins"][cell["inputs"][0]])
    source_nets = {}
    for net in old.signature:
        key = old.source_key(net)
        if key is not None:
            source_nets[key] = net
    copies = {}

    def is_buffer(cell_name):
        cell = library[cell_name]
        functions = [re.sub(r"[()\s]", "", function or "") for function in cell["outputs"].values()]
        return not cell["sequential"] and len(cell["inputs"]) == 1 and functions == [cell["inputs"][0]]

    def buffered(net):
        if net in copies:
            return copies[net]
        found = [net]
        for name, pin in old.loads.get(net, []):
            instance = old.instances[name]
            cell = library[instance["cell"]]
            if cell["sequential"]:
                continue
            if is_buffer(instance["cell"]):
                for output in cell["outputs"]:
                    if output in instance["pins"]:
                        found += buffered(instance["pins"][output])
        copies[net] = found
        return found

    def location_of(net, design):
        if net in design.driver:
            name = design.driver[net][0]
            return locations.get(name)
        return port_locations.get(net)

    patch = {"cells": [], "nets": [], "connect": [], "registers": [], "remove": []}
    created = {}
    counter = [0]

    # Map a net of the new cone into the layout: a boundary signal (register,
    # port or macro output) to the nearest layout net that carries it, any
    # other net to a copy of its driver
    def map_net(net, anchor, trail):
        if net in created:
            return created[net]
        key = new.source_key(net)
        if key is not None and key.startswith("reg:"):
            register = key.split(":")[1]
            if register in added:
                created[net] = ("new", new_register_net(register, key.split(":")[2]))
                return created[net]
        if is_constant(net):
            return map_constant(net, anchor)
        if key is not None:
            if key not in source_nets:
                raise ValueError(f"boundary {key} of the new cone is not in the layout ({' <- '.join(trail)})")
            candidates = [candidate for candidate in buffered(source_nets[key]) if candidate not in tree_nets]
            if not candidates:
                raise ValueError(f"boundary {key} reaches the layout only through clock cells")

            # the branch that already serves cells nearest the anchor, so
            # that a new load sees the delay its neighbours see
            def cost(candidate):
                places = [locations.get(name) for name, _ in old.loads.get(candidate, [])
                          if not is_buffer(old.instances[name]["cell"])
                          and not PHYSICAL_CELL.search(old.instances[name]["cell"])]
                places = [place for place in places if place]
                return min(distance(place, anchor) for place in places) if places else 1e9

            return ("old", min(candidates, key=lambda candidate: (cost(candidate), candidate)))
        return copy_driver(net, anchor, trail)

    def map_constant(net, anchor):
        value = "HI" if constant_value(net) else "LO"
        created[net] = ("const", value)
        return created[net]

    def new_register_net(register, pin):
        name = f"{register}" if pin == "Q" else f"{register}_{pin}"
        patch["nets"].append(name)
        return name

    def copy_driver(net, anchor, trail):
        name, pin = new.driver[net]
        instance = new.instances[name]
        cell = library[instance["cell"]]
        counter[0] += 1
        cell_name = f"{args.prefix}{counter[0]}"
        net_name = f"{args.prefix}net{counter[0]}"
        created[net] = ("new", net_name)
        patch["nets"].append(net_name)
        connections = {pin: ["new", net_name]}
        for input_pin in cell["inputs"]:
            input_net = instance["pins"].get(input_pin)
            if input_net is None:
                continue
            connections[input_pin] = list(map_net(input_net, anchor, trail + [input_net]))
        patch["cells"].append({"name": cell_name, "master": instance["cell"], "source": name,
                               "pins": connections, "anchor": list(anchor)})
        return created[net]

    # Anchor each sink at its register, or a new register at its fan-in
    def anchor_of(name):
        if name in locations:
            return locations[name]
        return None

    die_center = (1210.0, 760.0)
    for item in changed:
        anchor = anchor_of(item["name"]) or port_locations.get(item["name"]) or die_center
        mapped = map_net(item["net"], anchor, [item["net"]])
        patch["connect"].append({"inst": item["name"], "pin": item["pin"], "net": list(mapped),
                                 "kind": item["kind"]})
    for key in added:
        name = new_registers[key]
        instance = new.instances[name]
        # fan-in registers that the layout already holds place the new one
        places = []
        for pin, net in instance["pins"].items():
            if pin in ("CLK", "Q", "Q_N"):
                continue
            for source in support_keys(new.support[net], boundary_index):
                if source.startswith("reg:") and source.split(":")[1] in old_registers:
                    place = locations.get(old_registers[source.split(":")[1]])
                    if place:
                        places.append(place)
        anchor = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)) if places else die_center
        pins = {}
        for pin, net in sorted(instance["pins"].items()):
            if pin == "CLK":
                pins[pin] = ["clock", net]
            elif pin in ("Q", "Q_N"):
                pins[pin] = list(map_net(net, anchor, [net]))
            else:
                pins[pin] = list(map_net(net, anchor, [net]))
        master = scan_map.get(instance["cell"], instance["cell"])
        patch["registers"].append({"name": name, "master": master, "synthesized": instance["cell"],
                                   "pins": pins, "anchor": list(anchor)})

    # Sweep the old gates that the reconnected pins leave without loads
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for item in patch["connect"]:
        if item["kind"] == "port":
            continue
        old_net = old.instances[item["inst"]]["pins"][item["pin"]]
        load_count[old_net] -= 1
    for cell in patch["cells"] + patch["registers"]:
        for pin, (kind, net) in cell["pins"].items():
            if kind == "old":
                load_count[net] = load_count.get(net, 0) + 1
    removed = set()
    work = [item for item in patch["connect"] if item["kind"] != "port"]
    disconnected = {(item["inst"], item["pin"]) for item in work}
    queue = [old.instances[item["inst"]]["pins"][item["pin"]] for item in work]
    while queue:
        net = queue.pop()
        if net not in old.driver or old.ports.get(net) == "output":
            continue
        live = [load for load in old.loads.get(net, []) if load[0] not in removed and load not in disconnected
                and not PHYSICAL_CELL.search(old.instances[load[0]]["cell"])]
        if live:
            continue
        name, _ = old.driver[net]
        instance = old.instances[name]
        cell = library[instance["cell"]]
        if cell["sequential"] or name in removed:
            continue
        # every output of the gate must be dead
        outputs = [instance["pins"][pin] for pin in cell["outputs"] if pin in instance["pins"]]
        if any([load for load in old.loads.get(output, []) if load[0] not in removed and load not in disconnected
                and not PHYSICAL_CELL.search(old.instances[load[0]]["cell"])] for output in outputs):
            continue
        if any(old.ports.get(output) == "output" for output in outputs):
            continue
        if any(cellinfo for cellinfo in patch["cells"] + patch["registers"]
               for kind, used in cellinfo["pins"].values() if kind == "old" and used in outputs):
            continue
        removed.add(name)
        for output in outputs:
            for load, _ in old.loads.get(output, []):
                if PHYSICAL_CELL.search(old.instances[load]["cell"]):
                    removed.add(load)
        for pin in cell["inputs"]:
            if pin in instance["pins"]:
                queue.append(instance["pins"][pin])
    patch["remove"] = sorted(removed)

    with open(args.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_tcl(patch, args.tcl)
    reused = sorted({net for cell in patch["cells"] + patch["registers"] + patch["connect"]
                     for kind, net in ([cell["net"]] if "net" in cell else cell["pins"].values())
                     if kind == "old"})
    lines = [f"changed sinks: {len(changed)}"]
    lines += [f"  {item['kind']} {item['name']} {item['pin'] or ''}" for item in changed]
    lines += [f"new registers: {len(added)}"]
    lines += [f"  {new_registers[key]}" for key in added]
    lines += [f"cells copied from the resynthesized netlist: {len(patch['cells'])}"]
    counts = {}
    for cell in patch["cells"]:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    lines += [f"  {count:4d} {master}" for master, count in sorted(counts.items())]
    lines += [f"layout nets reused at the cone's edge: {len(reused)}"]
    lines += [f"cells swept as dead: {len(patch['remove'])}"]
    lines += [f"  {name} ({old.instances[name]['cell']})" for name in patch["remove"]]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:3] + [lines[len(changed) + len(added) + 3]]:
        log(line)
    log(f"{len(patch['cells'])} cells copied, {len(reused)} nets reused, {len(patch['remove'])} cells swept; "
        f"patch in {args.patch}")


def tcl_word(text):
    if re.search(r"[{}]|\\[^\[\]]", text):
        raise ValueError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def escaped(name):
    """A new name as the database keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(patch, path):
    def named(kind, net):
        return tcl_word(escaped(net) if kind == "new" else net)

    def pins(cell):
        return " ".join(f"{{{pin} {kind} {named(kind, net)}}}" for pin, (kind, net) in sorted(cell["pins"].items()))

    lines = ["# ECO patch, written by scripts/eco_cone.py"]
    lines.append("set eco_nets [list " + " ".join(tcl_word(escaped(net)) for net in patch["nets"]) + "]")
    lines.append("set eco_cells {")
    for cell in patch["cells"]:
        lines.append(f"  {{{cell['name']} {cell['master']} {{{cell['anchor'][0]:.2f} {cell['anchor'][1]:.2f}}} {{{pins(cell)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for cell in patch["registers"]:
        lines.append(f"  {{{tcl_word(escaped(cell['name']))} {cell['master']} {{{cell['anchor'][0]:.2f} {cell['anchor'][1]:.2f}}} {{{pins(cell)}}}}}")
    lines.append("}")
    lines.append("set eco_connect {")
    for item in patch["connect"]:
        kind, net = item["net"]
        lines.append(f"  {{{tcl_word(item['inst'])} {item['pin']} {kind} {named(kind, net)}}}")
    lines.append("}")
    lines.append("set eco_remove [list " + " ".join(tcl_word(name) for name in patch["remove"]) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def support_keys(support, boundary_index):
    names = {index: key for key, index in boundary_index.items()}
    keys = []
    index = 0
    while support:
        if support & 1:
            keys.append(names[index])
        support >>= 1
        index += 1
    return keys


if __name__ == "__main__":
    main()
