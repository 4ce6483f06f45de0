#!/usr/bin/env python3
"""Power by group, clock domain and unit."""

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
    ("macro_power_mw", "SRAM macros"),
    ("power_mw", "total"),
]
COMPONENTS = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

# Functional clocks, and the word that names each in clock-tree cell names
CLOCKS = {"clk_smp": "smp", "clk_core": "core", "hclk": "ahb"}
TEST_CLOCK = "tck"
NO_DOMAIN = "none"

# Hierarchy levels that hold units rather than being one
CONTAINERS = ("u_smp", "u_core", "u_ahb")

FLOP_CELL = re.compile(r"__s?e?df\w*_\d+$")
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
MUX_CELL = re.compile(r"__mux2i?_\d+$")
PASS_CELL = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$")
FILL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|fakediode)_?\d*$")
TIE_CELL = re.compile(r"__conb_\d+$")
SYNTH_NAME = re.compile(r"^_\d+_$")


class Failure(Exception):
    pass


def progress(text):
    print(f"power: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# Report figures

def read_report(path):
    with open(need(path)) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} does not parse: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path} has no power check")
    figures = {}
    for key, _ in GROUPS + COMPONENTS:
        entry = power.get("figures", {}).get(key)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise Failure(f"{path} has no figure {key}")
        figures[key] = float(entry["value"])
    run = None
    for item in power.get("items", []):
        match = re.search(r"on the run (.*)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    if run is None:
        raise Failure(f"{path} does not say which run its power is of")
    notes = power.get("notes", [])
    return figures, run, notes


# Instance table

def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


# Activity of every pin

def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = 0
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()

            # Let the block that applies the values through, brace by brace
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = pattern.match(text)
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {text}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


# Pin directions

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(need(path), errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Clock-edge energy of each SRAM port

def read_sram_liberty(paths):
    energy = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(clk\d)"?\s*\)\s*\{', text[cell_match.end():]):
                start = cell_match.end() + pin_match.end()
                depth, index = 1, start
                while depth and index < len(text):
                    depth += {"{": 1, "}": -1}.get(text[index], 0)
                    index += 1
                block = text[start:index]
                rises = [float(v) for v in re.findall(r'rise_power\s*\(\s*scalar\s*\)\s*\{\s*values\("([^"]+)"\)', block)]
                falls = [float(v) for v in re.findall(r'fall_power\s*\(\s*scalar\s*\)\s*\{\s*values\("([^"]+)"\)', block)]
                if not rises or not falls:
                    raise Failure(f"{path}: no clock-edge energy on {cell} pin {pin_match.group(1)}")
                energy[(cell, pin_match.group(1))] = sum(rises) / len(rises) + sum(falls) / len(falls)
    return energy


# Netlist

def parse_net_list(text, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"{where}: unparsed connection {text}")
        nets = []
        for part in split_top(text[1:-1]):
            nets.extend(parse_net_list(part, where))
        return nets
    if re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$", text):
        return []
    if text.startswith("\\"):
        return [text[1:].strip()]
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        return [text]
    raise Failure(f"{where}: unparsed connection {text}")


def split_top(text):
    # Split at commas outside escaped names
    parts, current, index = [], "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_connections(body, where):
    pins = {}
    index = 0
    while index < len(body):
        char = body[index]
        if char.isspace() or char == ",":
            index += 1
            continue
        match = re.compile(r"\.(\w+)\s*\(").match(body, index)
        if not match:
            raise Failure(f"{where}: unparsed connection list at {body[index:index + 40]!r}")
        index = match.end()
        depth, start = 1, index
        while depth:
            if index >= len(body):
                raise Failure(f"{where}: unbalanced connection of pin {match.group(1)}")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        pins[match.group(1)] = parse_net_list(body[start:index - 1], where)
    return pins


def read_netlist(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module "):
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = name.strip().lstrip("\\").strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Failure(f"{path}: unparsed statement: {statement[:80]}")
        name = instance.group(2).lstrip("\\")
        instances[name] = (instance.group(1), read_connections(instance.group(3), f"{path}: {name}"))
    if not instances:
        raise Failure(f"{path} holds no instance")
    return ports, instances


class Design:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise Failure(f"no direction for pin {pin} of {cell} ({name}) in the LEF")
                for net in nets:
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers, {self.driver[net]} and {name}")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Names

def split_name(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(name):
    parts = split_name(name)
    if len(parts) < 2:
        return None
    path = parts[:-1]
    if path[0] in CONTAINERS or path[0].startswith("g_"):
        return ".".join(path[:2])
    return path[0]


def register_of(name):
    parts = split_name(name)
    register = re.sub(r"\$.*$", "", parts[-1])
    register = re.sub(r"\[\d+\]$", "", register)
    return ".".join(parts[:-1] + [register])


def clock_of_name(name):
    for clock in list(CLOCKS) + [TEST_CLOCK]:
        if name.startswith(clock + "_"):
            return clock
    match = re.match(r"^clock_[a-z]+_([a-z]+)(_|$)", name)
    if match:
        for clock, word in CLOCKS.items():
            if word == match.group(1):
                return clock
        raise Failure(f"clock-tree cell {name} names no known domain")
    return None


# Clock tracing

def trace_roots(design, net, memo):
    # Functional clock ports behind a clock net, through buffers, muxes and gates
    if net in memo:
        return memo[net]
    memo[net] = set()
    driver = design.driver.get(net)
    if driver is None:
        raise Failure(f"clock net {net} has no driver")
    if driver[0] == "port":
        roots = {driver[1]} if driver[1] != TEST_CLOCK else set()
        memo[net] = roots
        return roots
    name = driver[0]
    cell = design.cell(name)
    if PASS_CELL.search(cell):
        pins = ["A"]
    elif MUX_CELL.search(cell):
        pins = ["A0", "A1"]
    elif GATE_CELL.search(cell):
        pins = ["CLK"]
    else:
        raise Failure(f"clock net {net} is driven by {name} ({cell}), which the trace cannot pass")
    roots = set()
    for pin in pins:
        source = design.net(name, pin)
        if source is None:
            raise Failure(f"clock cell {name} has no net on pin {pin}")
        roots |= trace_roots(design, source, memo)
    memo[net] = roots
    return roots


def clock_domain(design, name, pin, memo):
    net = design.net(name, pin)
    if net is None:
        raise Failure(f"{name} has no net on its clock pin {pin}")
    roots = trace_roots(design, net, memo)
    if len(roots) != 1:
        raise Failure(f"clock pin {name}/{pin} traces to {sorted(roots) or 'no functional clock'}")
    root = next(iter(roots))
    if root not in CLOCKS:
        raise Failure(f"clock pin {name}/{pin} traces to port {root}, which is no known clock")
    return root


def flop_clock_pin(design, name):
    pins = design.instances[name][1]
    for pin in ("CLK", "CLK_N"):
        if pin in pins:
            return pin
    raise Failure(f"flop {name} ({design.cell(name)}) has no clock pin")


# Placement of each instance in a row

def propagate(design, label, pending, forced_unit, sink_label, method, forward):
    # Level by level from the labelled cells, so that a cell takes the label of
    # its nearest labelled loads (or drivers), by their majority
    if forward:
        neighbours = lambda name: [design.driver.get(net) for _, net in design.inputs[name]]
    else:
        neighbours = lambda name: [load for net in design.outputs[name] for load in design.loads[net]]

    def votes_of(name):
        votes = Counter()
        for neighbour in neighbours(name):
            if neighbour is None or neighbour[0] == "port":
                continue
            found = sink_label(*neighbour)
            if found:
                votes[found] += 1
        if forward and not design.outputs[name]:
            # A cell with no output, such as an antenna diode, takes its net's other loads
            for _, net in design.inputs[name]:
                for load in design.loads[net]:
                    found = load[0] != name and sink_label(*load)
                    if found:
                        votes[found] += 1
        return votes

    frontier = set(pending)
    while frontier:
        found = {}
        for name in frontier:
            if name in label or name not in pending:
                continue
            votes = votes_of(name)
            if not votes:
                continue
            ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
            unit, domain = ranked[0][0]
            if name in forced_unit:
                unit = forced_unit[name]
            found[name] = (unit, domain)
            kind = "loads" if not forward else "drivers"
            method[name] = f"by {kind}" if len(votes) == 1 else f"by {kind}, majority"
        if not found:
            break
        label.update(found)
        frontier = set()
        for name in found:
            if forward:
                for net in design.outputs[name]:
                    frontier.update(load[0] for load in design.loads[net])
            else:
                for _, net in design.inputs[name]:
                    driver = design.driver.get(net)
                    if driver and driver[0] != "port":
                        frontier.add(driver[0])


def place_instances(design, table, sram_energy, spare_prefix):
    memo = {}
    label = {}
    method = {}
    forced_unit = {}
    flops = {}
    macros = {}

    # Seed the labels: registers, macros, clock tree, spares, fill
    progress("tracing the clock of every register and SRAM port")
    for name, (cell, *_rest) in table.items():
        if name not in design.instances:
            if FILL_CELL.search(cell):
                label[name] = ("fill and taps", NO_DOMAIN)
                method[name] = "by cell"
                continue
            raise Failure(f"{name} ({cell}) cannot be placed in a row: it is not in the netlist")
        if design.cell(name) != cell:
            raise Failure(f"{name} is {cell} in the power table but {design.cell(name)} in the netlist")
    for name in design.instances:
        if name not in table:
            raise Failure(f"{name} is in the netlist but not in the power table")

    for name in design.instances:
        cell = design.cell(name)
        unit = unit_of(name)
        if name.startswith(spare_prefix):
            label[name] = ("spare cells", NO_DOMAIN)
            method[name] = "by name"
            if FLOP_CELL.search(cell):
                flops[name] = {"unit": None, "domain": clock_domain(design, name, flop_clock_pin(design, name), memo)}
            continue
        if TIE_CELL.search(cell):
            label[name] = ("tie cells", NO_DOMAIN)
            method[name] = "by cell"
            continue
        if any(key[0] == cell for key in sram_energy) or cell.startswith("sky130_sram"):
            if unit is None:
                raise Failure(f"SRAM {name} has no unit in its name")
            ports = {}
            for pin in sorted(design.instances[name][1]):
                if re.match(r"^clk\d$", pin):
                    if (cell, pin) not in sram_energy:
                        raise Failure(f"no Liberty with the clock-edge energy of {cell} pin {pin}")
                    ports[pin[-1]] = clock_domain(design, name, pin, memo)
            if not ports:
                raise Failure(f"SRAM {name} has no clock pin")
            macros[name] = {"unit": unit, "ports": ports}
            label[name] = (unit, "ports")
            method[name] = "by name"
            continue
        if FLOP_CELL.search(cell):
            if unit is None:
                raise Failure(f"register {name} ({cell}) has no unit in its name")
            domain = clock_domain(design, name, flop_clock_pin(design, name), memo)
            flops[name] = {"unit": unit, "domain": domain}
            label[name] = (unit, domain)
            method[name] = "by name"
            continue
        clock = clock_of_name(name) if unit is None else None
        if clock:
            label[name] = ("clock tree", clock)
            method[name] = "by name"
            continue
        if unit is not None:
            forced_unit[name] = unit

    def sink_label(name, pin):
        if name in macros:
            port = re.search(r"(\d)(\[\d+\])?$", pin)
            if not port or port.group(1) not in macros[name]["ports"]:
                raise Failure(f"pin {pin} of SRAM {name} belongs to no clocked port")
            return (macros[name]["unit"], macros[name]["ports"][port.group(1)])
        return label.get(name)

    pending = {name for name in design.instances if name not in label}
    progress(f"placing {len(pending)} cells by the registers and macro pins that they drive")
    propagate(design, label, pending, forced_unit, sink_label, method, forward=False)
    pending = {name for name in design.instances if name not in label}
    if pending:
        progress(f"placing {len(pending)} cells by their drivers")
        propagate(design, label, pending, forced_unit, sink_label, method, forward=True)

    # Named cells that reach nothing keep their unit with no domain
    for name in design.instances:
        if name not in label and name in forced_unit:
            label[name] = (forced_unit[name], NO_DOMAIN)
            method[name] = "by name, no domain reached"

    # Give unreached repair cells rows of their own, but never a synthesis cell
    for name in design.instances:
        if name in label:
            continue
        if SYNTH_NAME.match(name):
            raise Failure(f"{name} ({design.cell(name)}) cannot be placed in a row: it neither drives nor is driven by a placed cell")
        kind = re.sub(r"\d+", "N", name)
        label[name] = (f"{kind} (unplaced)", NO_DOMAIN)
        method[name] = "own row"

    for name, entry in flops.items():
        if entry["unit"] is not None:
            entry["unit"] = label[name][0]
    return label, method, flops, macros


# Clock gates and what they clock

def gated_sinks(design, macros):
    gates = {}
    for name in design.instances:
        if not GATE_CELL.search(design.cell(name)):
            continue
        output = design.net(name, "GCLK")
        if output is None:
            raise Failure(f"clock gate {name} has no GCLK net")
        flops, ports, controller = [], [], False
        stack, seen = [output], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads[net]:
                cell = design.cell(load)
                if FLOP_CELL.search(cell) and pin in ("CLK", "CLK_N"):
                    flops.append(load)
                elif load in macros and re.match(r"^clk\d$", pin):
                    ports.append((load, pin))
                elif MUX_CELL.search(cell):
                    controller = True
                elif PASS_CELL.search(cell) or GATE_CELL.search(cell):
                    stack.extend(design.outputs[load])
                else:
                    raise Failure(f"clock gate {name} drives {load} ({cell}) on pin {pin}, which the trace cannot pass")
        gates[name] = {"controller": controller, "flops": flops, "ports": ports}
    return gates


# Tables

def table_text(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{value * 100:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--spare-prefix", default="spare", help="name prefix of the spare cells")
    parser.add_argument("--banks", type=int, default=25, help="register groups to list")
    parser.add_argument("--out", required=True, help="report to write (reStructuredText)")
    parser.add_argument("--total-max", type=float, required=True, help="power on the workload that fails the report, in mW")
    args = parser.parse_args()

    try:
        text = report(args)
    except Failure as failure:
        print(f"FAIL {failure}", flush=True)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text)
    progress(f"wrote {args.out}")
    total = read_report(os.path.join(args.run.rstrip("/"), "report.json"))[0]["power_mw"]
    if total > args.total_max:
        print(f"FAIL power: {total:.3f} mW on the workload, over the limit of {args.total_max} mW", flush=True)
        return 1
    progress(f"{total:.3f} mW on the workload, within the limit of {args.total_max} mW")
    return 0


def report(args):
    run = args.run.rstrip("/")
    if not os.path.isdir(run):
        raise Failure(f"missing run folder {run}")

    # Read the run
    progress(f"reading {run}/report.json")
    figures, run_name, notes = read_report(os.path.join(run, "report.json"))
    progress(f"reading {run}/power/instances.tsv")
    table = read_instances(os.path.join(run, "power", "instances.tsv"))
    progress(f"reading {run}/activity/activity.tcl")
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    progress("reading the LEF pin directions")
    directions = read_directions(args.lef)
    libs = sorted(glob.glob(os.path.join(run, "power", "*.lib")))
    progress(f"reading the SRAM clock-edge energy from {len(libs)} Liberty files")
    sram_energy = read_sram_liberty(libs)
    progress(f"reading {run}/layout/final.v")
    ports, instances = read_netlist(os.path.join(run, "layout", "final.v"))
    design = Design(ports, instances, directions)
    progress(f"{len(instances)} instances in the netlist, {len(table)} in the power table")

    # Check the table against the report
    total = {key: sum(row[index] for row in table.values()) for index, key in enumerate(["internal", "switching", "leakage", "total"], 1)}
    components = sum(figures[key] for key, _ in COMPONENTS)
    if abs(total["total"] * 1e3 - components) > 1e-3 * max(components, 1.0):
        raise Failure(f"the power table adds up to {total['total'] * 1e3:.3f} mW, the report's components to {components:.3f} mW")
    groups = sum(figures[key] for key, _ in GROUPS[:-1])
    if abs(groups - figures["power_mw"]) > 1e-3 * max(figures["power_mw"], 1.0):
        raise Failure(f"the groups add up to {groups:.3f} mW, against power_mw {figures['power_mw']:.3f} mW")

    # Clock rates
    frequency = {}
    for clock in CLOCKS:
        if clock not in activity:
            raise Failure(f"no activity on clock port {clock}")
        frequency[clock] = activity[clock][0] / 2
        if frequency[clock] <= 0:
            raise Failure(f"clock {clock} stands still in the workload")

    label, method, flops, macros = place_instances(design, table, sram_energy, args.spare_prefix)
    sram_units = {entry["unit"] for entry in macros.values()}

    # Register activity and clock-pin energy
    progress(f"reading the activity of {len(flops)} registers")
    for name, entry in flops.items():
        pin = f"{name}.Q" if f"{name}.Q" in activity else f"{name}.Q_N"
        if pin not in activity:
            raise Failure(f"no activity on the output of register {name}")
        rate = activity[pin][0] / frequency[entry["domain"]]
        if rate > 1.001:
            raise Failure(f"register {name} changes {rate:.3f} times a cycle, more than once")
        entry["hold"] = 1 - min(rate, 1.0)
        entry["quiet"] = activity[pin][0] == 0 and activity.get(f"{name}.D", (0,))[0] == 0
        clock_pin = f"{name}.{flop_clock_pin(design, name)}"
        if clock_pin not in activity:
            raise Failure(f"no activity on the clock pin of register {name}")
        entry["clock_rate"] = activity[clock_pin][0] / 2

    # Take each cell's clock-pin energy from its registers that never change,
    # whose internal power is their clock pin's alone
    energy_samples = defaultdict(list)
    for name, entry in flops.items():
        if entry["clock_rate"] > 0:
            energy_samples[(table[name][0], entry["quiet"])].append(table[name][1] / entry["clock_rate"])
    clock_energy, energy_source = {}, {}
    for cell in sorted({table[name][0] for name in flops}):
        quiet = sorted(energy_samples[(cell, True)])
        busy = energy_samples[(cell, False)]
        if quiet:
            clock_energy[cell], energy_source[cell] = quiet[len(quiet) // 2], f"median of {len(quiet)} quiet"
        elif busy:
            clock_energy[cell], energy_source[cell] = min(busy), f"least of {len(busy)}, none quiet"
        else:
            raise Failure(f"no register of {cell} is clocked in the workload")

    # Leaf power shared over the clock pins that each leaf drives
    leaf_share = {}
    for name, entry in flops.items():
        net = design.net(name, flop_clock_pin(design, name))
        driver = design.driver[net][0]
        entry["clock_power"] = clock_energy[table[name][0]] * entry["clock_rate"]
        if driver == "port":
            entry["leaf"] = 0.0
            continue
        if driver not in leaf_share:
            leaf_share[driver] = table[driver][4] / len(design.loads[net])
        entry["leaf"] = leaf_share[driver]

    # Rows by unit and domain, and by domain
    progress("summing rows")
    unit_rows = defaultdict(lambda: {"power": 0.0, "cells": 0, "flops": [], "domains": set()})
    domain_rows = defaultdict(lambda: {"power": 0.0, "cells": 0, "flops": [], "clock_tree": 0.0, "macro": 0.0})
    port_rows = []
    for name, (cell, internal, switching, leakage, power) in table.items():
        unit, domain = label[name]
        key = (unit, "ports") if unit in sram_units else (unit, domain)
        unit_rows[key]["power"] += power
        unit_rows[key]["cells"] += 1
        if name in macros:
            ports = macros[name]["ports"]
            edge = {port: sram_energy[(cell, f"clk{port}")] * frequency[clock] for port, clock in ports.items()}
            for port, clock in sorted(ports.items()):
                part = edge[port] / sum(edge.values())
                domain_rows[clock]["power"] += power * part
                domain_rows[clock]["macro"] += power * part
                select = activity.get(f"{name}.csb{port}")
                if select is None:
                    raise Failure(f"no activity on {name}.csb{port}")
                port_rows.append({"macro": name, "port": port, "clock": clock, "access": 1 - select[1],
                                  "edge_power": internal * part, "macro_power": power})
                unit_rows[key]["domains"].add(clock)
            continue
        domain_rows[domain]["power"] += power
        domain_rows[domain]["cells"] += 1
        if unit == "clock tree":
            domain_rows[domain]["clock_tree"] += power
        if name in flops and flops[name]["unit"] is not None:
            unit_rows[key]["flops"].append(name)
            domain_rows[domain]["flops"].append(name)

    placed = sum(row["power"] for row in unit_rows.values())
    if abs(placed - total["total"]) > 1e-9 + 1e-6 * total["total"]:
        raise Failure(f"the rows add up to {placed:.6f} W, the table to {total['total']:.6f} W")

    def hold(names):
        return sum(flops[name]["hold"] for name in names) / len(names) if names else None

    def held_clock(names):
        return sum((flops[name]["clock_power"] + flops[name]["leaf"]) * flops[name]["hold"] for name in names)

    # Register groups
    banks = defaultdict(list)
    for name, entry in flops.items():
        if entry["unit"] is not None:
            banks[(entry["unit"], entry["domain"], register_of(name))].append(name)
    bank_rows = []
    for (unit, domain, register), names in banks.items():
        clock_power = sum(flops[name]["clock_power"] + flops[name]["leaf"] for name in names)
        saving = held_clock(names)
        bank_rows.append({"unit": unit, "domain": domain, "register": register, "flops": len(names),
                          "hold": hold(names), "clock_power": clock_power, "saving": saving})
    largest = {}
    for row in bank_rows:
        key = (row["unit"], row["domain"])
        if key not in largest or (row["flops"], row["register"]) > (largest[key]["flops"], largest[key]["register"]):
            largest[key] = row

    # Clock gates
    progress("tracing the clock gates")
    gates = gated_sinks(design, macros)
    functional = {name: gate for name, gate in gates.items() if not gate["controller"]}
    gated = defaultdict(lambda: {"flops": 0, "ports": 0})
    for gate in functional.values():
        for name in gate["flops"]:
            gated[flops[name]["domain"]]["flops"] += 1
        for macro, pin in gate["ports"]:
            gated[macros[macro]["ports"][pin[-1]]]["ports"] += 1

    # Write the report
    out = []
    title = f"Power of {run}"
    out += [title, "=" * len(title), "",
            f"Run: {run_name}. Workload clocks: "
            + ", ".join(f"``{clock}`` {frequency[clock] / 1e6:.2f} MHz" for clock in CLOCKS) + ".", ""]

    out += ["Groups", "------", ""]
    rows = [[label_text, f"{figures[key]:.3f}", share(figures[key] / figures["power_mw"])] for key, label_text in GROUPS]
    rows += [[label_text, f"{figures[key]:.3f}", share(figures[key] / figures["power_mw"])] for key, label_text in COMPONENTS]
    liberty_macros = sum(table[name][4] for name in macros) * 1e3
    allowance = figures["macro_power_mw"] - liberty_macros
    rows.append(["instance table", f"{total['total'] * 1e3:.3f}", share(total["total"] * 1e3 / figures["power_mw"])])
    rows.append(["SRAMs in the table", f"{liberty_macros:.3f}", share(liberty_macros / figures["power_mw"])])
    rows.append(["SRAM figure not in the table", f"{allowance:.3f}", share(allowance / figures["power_mw"])])
    out += [table_text(["group", "mW", "share"], rows), ""]
    out += ["The four groups add up to the total. Internal, switching and leakage add up "
            "to the instance table, which the rows below divide. The SRAM figure not in "
            "the table is the difference between the macro group and the macros' rows.", ""]
    for note in notes:
        out += [f"* {note}"]
    out += [""]

    out += ["By clock domain", "---------------", ""]
    rows = []
    for domain in list(CLOCKS) + [TEST_CLOCK, NO_DOMAIN]:
        if domain not in domain_rows:
            continue
        row = domain_rows[domain]
        names = row["flops"]
        rows.append([domain, mw(row["power"]), share(row["power"] / total["total"]), mw(row["clock_tree"]),
                     mw(row["macro"]), row["cells"], len(names),
                     share(hold(names)) if names else "", mw(held_clock(names)) if names else ""])
    out += [table_text(["domain", "mW", "share", "clock tree", "SRAM ports", "cells", "flops", "hold",
                        "held clock mW"], rows), ""]
    unknown = set(domain_rows) - set(CLOCKS) - {TEST_CLOCK, NO_DOMAIN}
    if unknown:
        raise Failure(f"rows in unknown domains {sorted(unknown)}")

    out += ["By unit", "-------", ""]
    rows = []
    for (unit, domain), row in sorted(unit_rows.items(), key=lambda item: -item[1]["power"]):
        names = row["flops"]
        big = largest.get((unit, domain))
        domain_text = " + ".join(sorted(row["domains"])) if domain == "ports" else domain
        rows.append([unit, domain_text, mw(row["power"]), share(row["power"] / total["total"]), row["cells"],
                     len(names), share(hold(names)) if names else "", mw(held_clock(names)) if names else "",
                     f"{big['register'].split('.')[-1]} ({big['flops']}, {share(big['hold'])})" if big else ""])
    out += [table_text(["unit", "domain", "mW", "share", "cells", "flops", "hold", "held clock mW",
                        "largest register (flops, hold)"],
                       rows, ["<", "<", ">", ">", ">", ">", ">", ">", "<"]), ""]
    out += ["Hold is the mean share of cycles in which a unit's registers keep their value. "
            "Held clock is the clock-pin power of its registers, with each one's share of "
            "its leaf buffer, in the cycles in which they hold.", ""]

    out += ["How cells were placed", "---------------------", ""]
    counts = defaultdict(lambda: [0, 0.0])
    for name, how in method.items():
        counts[how][0] += 1
        counts[how][1] += table[name][4]
    rows = [[how, count, mw(power)] for how, (count, power) in sorted(counts.items(), key=lambda item: -item[1][0])]
    out += [table_text(["rule", "cells", "mW"], rows), ""]
    out += ["A register or SRAM is placed by the unit in its name and the clock that its "
            "clock pin traces back to. A clock-tree cell is placed by the domain in its "
            "name, and spare cells by their name in no domain, as are fill, tap and tie "
            "cells. Every other cell takes the unit and domain of the nearest registers "
            "and SRAM pins that it drives (by the majority of its loads at that depth), "
            "or failing that of its drivers, so the buffers in front of an SRAM's pins "
            "count with the SRAM. An SRAM's power is split between its ports by their "
            "clock-edge energy.", ""]

    out += ["SRAM ports", "----------", ""]
    rows = []
    for row in port_rows:
        rows.append([row["macro"].replace(".u_macro", ""), row["port"], row["clock"], share(row["access"]),
                     mw(row["edge_power"]), mw(row["macro_power"]), mw(row["edge_power"] * (1 - row["access"]))])
    out += [table_text(["macro", "port", "clock", "access", "port clock mW", "macro mW", "idle clock mW"], rows), ""]
    idle_ports = sum(row["edge_power"] * (1 - row["access"]) for row in port_rows)
    out += [f"Idle SRAM clock edges: {idle_ports * 1e3:.3f} mW of the macros' {liberty_macros:.3f} mW.", ""]

    out += ["Register groups", "---------------", ""]
    rows = []
    for row in sorted(bank_rows, key=lambda row: -row["saving"])[:args.banks]:
        rows.append([row["register"], row["domain"], row["flops"], share(row["hold"]),
                     mw(row["clock_power"]), mw(row["saving"])])
    out += [table_text(["register", "domain", "flops", "hold", "clock mW", "held-cycle clock mW"], rows,
                       ["<", "<", ">", ">", ">", ">"]), ""]
    held = sum(row["saving"] for row in bank_rows)
    out += [f"Every register's clock pin and leaf share in held cycles: {held * 1e3:.3f} mW.", ""]
    rows = [[cell, f"{clock_energy[cell] * 1e15:.1f}", energy_source[cell]] for cell in sorted(clock_energy)]
    out += [table_text(["register cell", "clock fJ a cycle", "from"], rows, ["<", ">", "<"]), ""]

    out += ["Clock gates", "-----------", ""]
    rows = []
    for domain in CLOCKS:
        names = domain_rows[domain]["flops"]
        rows.append([domain, len(names), gated[domain]["flops"], share(gated[domain]["flops"] / len(names)) if names else "",
                     gated[domain]["ports"]])
    all_flops = sum(len(domain_rows[domain]["flops"]) for domain in CLOCKS)
    all_gated = sum(gated[domain]["flops"] for domain in CLOCKS)
    rows.append(["all", all_flops, all_gated, share(all_gated / all_flops) if all_flops else "",
                 sum(gated[domain]["ports"] for domain in CLOCKS)])
    out += [f"Functional clock gates: {len(functional)} "
            f"(controllers' gates left out: {', '.join(sorted(set(gates) - set(functional))) or 'none'}).", ""]
    out += [table_text(["domain", "flops", "behind a gate", "share", "SRAM clock pins behind a gate"], rows), ""]
    return "\n".join(out) + "\n"


if __name__ == "__main__":
    sys.exit(main())
