#!/usr/bin/env python3
"""Spare cell groups of a layout, as a table for the run record."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"

# Cells that pass a signal on from A, unchanged to X or inverted to Y
BUFFER_CELL = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER_CELL = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")

# Pins of a scan flop that are not its functional inputs
SCAN_PINS = ("SCD", "SCE")
CONTROL_PINS = ("CLK", "RESET_B", "SET_B")


def read_settings(path):
    # Take every 'set NAME value' line, a braced value over several lines too
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"set (\w+) (.*)$", lines[index])
        index += 1
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{"):
            depth = value.count("{") - value.count("}")
            while depth > 0 and index < len(lines):
                value += "\n" + lines[index]
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            value = value[1:value.rfind("}")]
        settings[match.group(1)] = value
    return settings


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_def(path):
    design = {"dbu": 1000, "components": {}, "nets": {}, "header": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None and re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", stripped):
            design["header"].append(stripped)
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        match = re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS)\s+\d+\s*;", stripped)
        if match:
            section = match.group(1)
            continue
        if section and stripped == f"END {section}":
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, int(x), int(y), orient)
        else:
            match = re.match(r"- (\S+)", text)
            if match:
                # keep the connections only, not the wiring
                head = text.split(" + ")[0]
                design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def planned_groups(settings):
    prefix = settings["SPARE_PREFIX"]
    cells = {"tie": settings["SPARE_TIE"]}
    words = settings["SPARE_CELLS"].split()
    for master, count in zip(words[0::2], words[1::2]):
        kind = re.sub(r"_\d+$", "", master.replace(KIT_PREFIX, ""))
        for index in range(1, int(count) + 1):
            cells[f"{kind}_{index}"] = master
    groups = {}
    words = settings["SPARE_GROUPS"].split()
    for region, domain, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(1, int(count) + 1):
            groups[f"{prefix}_{region}_{domain}_{index}"] = (region, domain)
    return groups, cells


class Layout:
    """Connections of a DEF, with the walks through buffers that the rules need."""

    def __init__(self, design, directions):
        self.components = design["components"]
        self.nets = design["nets"]
        self.directions = directions
        self.pin_net = {}
        self.drivers = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if self.pins(inst).get(pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

        # Scan output gates, found back from the scan_out ports
        self.output_gates = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if inst == "PIN" and match:
                    source, path, _ = self.source(net)
                    if source and source[0] != "PIN":
                        self.output_gates[source[0]] = (int(match.group(1)), path)

    def master(self, inst):
        return self.components[inst][0] if inst in self.components else ""

    def pins(self, inst):
        return self.directions.get(self.master(inst), {})

    def is_scan_flop(self, inst):
        return all(pin in self.pins(inst) for pin in SCAN_PINS)

    def passes(self, inst):
        # Output pin of a buffer or inverter, and whether it inverts
        if BUFFER_CELL.search(self.master(inst)):
            return "X", 0
        if INVERTER_CELL.search(self.master(inst)):
            return "Y", 1
        return None, 0

    def source(self, net):
        # Driver of a net back through buffers and inverters: a cell pin or
        # ("PIN", port), the cells passed and the inversion
        path = []
        parity = 0
        for _ in range(64):
            if net is None:
                return None, path, parity
            if net not in self.drivers:
                ports = [pin for inst, pin in self.nets.get(net, []) if inst == "PIN"]
                return (("PIN", ports[0]) if ports else None), path, parity
            inst, pin = self.drivers[net]
            output, inverts = self.passes(inst)
            if output != pin:
                return (inst, pin), path, parity
            path.append(inst)
            parity ^= inverts
            net = self.pin_net.get((inst, "A"))
        return None, path, parity

    def sinks(self, net, path=None, parity=0, depth=0):
        # Loads of a net forward through buffers and inverters, each with its
        # inversion, and the cells passed
        path = [] if path is None else path
        found = []
        for inst, pin in self.nets.get(net, []):
            if self.drivers.get(net) == (inst, pin):
                continue
            output, inverts = self.passes(inst) if inst != "PIN" else (None, 0)
            if output and pin == "A" and depth < 64 and inst not in path:
                path.append(inst)
                found.extend(self.sinks(self.pin_net.get((inst, output)), path, parity ^ inverts, depth + 1)[0])
            else:
                found.append((inst, pin, parity))
        return found, path

    def chain_load(self, inst, pin, flop):
        return (pin == "SCD" and inst != flop and self.is_scan_flop(inst)) or inst in self.output_gates

    def chain_of(self, flop):
        # Follow the chain from a flop to its scan output gate
        for _ in range(20000):
            loads, _ = self.sinks(self.pin_net.get((flop, "Q")))
            following = [(inst, pin) for inst, pin, _ in loads if self.chain_load(inst, pin, flop)]
            if len(following) != 1:
                return None
            inst, pin = following[0]
            if inst in self.output_gates:
                return self.output_gates[inst][0]
            flop = inst
        return None


def check_spares(design, settings, directions, used=None):
    """Hold every spare cell to its rule, and give the table rows, the faults and the cells visited."""
    layout = Layout(design, directions)
    components = layout.components
    dbu = design["dbu"]
    groups, cells = planned_groups(settings)
    prefix = settings["SPARE_PREFIX"]
    roots = dict(zip(settings["CLOCK_ROOT_PINS"].split()[0::2],
                     [pin.split("/")[0] for pin in settings["CLOCK_ROOT_PINS"].split()[1::2]]))
    problems = []
    if not groups or not cells:
        return [], ["plan: no spare groups or cells in the settings"], set()

    def clock_path(inst):
        # Leaf driver and root of a clock pin, through buffers and inverters
        path = []
        net = layout.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net not in layout.drivers:
                return path, None
            source = layout.drivers[net][0]
            path.append(source)
            if source in roots.values():
                return path, source
            if not re.search(r"__(clk)?(buf|inv|dlybuf)", components[source][0]):
                return path, None
            net = layout.pin_net.get((source, "A"))
        return path, None

    def scan_faults(name, tie, keep):
        # A spare flop takes its scan input from the chain and gives its
        # output to the chain, with scan_en on its scan enable, each through
        # buffers or inverter pairs
        faults = []
        source, path, parity = layout.source(layout.pin_net.get((name, "SCE")))
        keep.update(path)
        if source != ("PIN", "scan_en"):
            faults.append(f"{name}/SCE does not reach the scan_en port")
        elif parity:
            faults.append(f"{name}/SCE reaches the scan_en port inverted")

        source, path, parity = layout.source(layout.pin_net.get((name, "SCD")))
        keep.update(path)
        if source is None:
            faults.append(f"{name} is not stitched: SCD has no driver")
        elif source[0] == "PIN" and not source[1].startswith("scan_in["):
            faults.append(f"{name} is not stitched: SCD comes from port {source[1]}")
        elif source[0] == tie:
            faults.append(f"{name} is not stitched: SCD is on {tie} {source[1]}")
        elif source == (name, "Q"):
            faults.append(f"{name} is not stitched: SCD comes from its own Q")
        elif source[0] != "PIN" and (source[1] != "Q" or not layout.is_scan_flop(source[0])):
            faults.append(f"{name} is not stitched: SCD comes from {source[0]}/{source[1]}, not a scan flop")
        elif parity:
            faults.append(f"{name}/SCD takes the chain inverted")
        elif source[0] != "PIN":
            keep.add(source[0])

        loads, path = layout.sinks(layout.pin_net.get((name, "Q")))
        keep.update(path)
        chain = [(inst, pin, parity) for inst, pin, parity in loads if layout.chain_load(inst, pin, name)]
        logic = [(inst, pin) for inst, pin, parity in loads if not layout.chain_load(inst, pin, name)]
        for inst, pin, parity in chain:
            keep.add(inst)
            if inst in layout.output_gates:
                keep.update(layout.output_gates[inst][1])
            if parity:
                faults.append(f"{name}/Q reaches {inst}/{pin} inverted")
        if not chain:
            faults.append(f"{name} is not stitched: Q drives no scan input and no scan output gate")
        elif len(chain) > 1:
            faults.append(f"{name}/Q drives {len(chain)} scan inputs, such as {chain[1][0]}/{chain[1][1]}")
        return faults, logic

    rows = []
    seen = set()
    keep = set()
    for group, (region, domain) in groups.items():
        present = {}
        for kind, master in cells.items():
            name = f"{group}_{kind}"
            if name in components:
                present[kind] = name
                seen.add(name)
        if not present:
            problems.append(f"{group} missing: none of its {len(cells)} cells is in the layout")
            continue
        for kind, master in cells.items():
            if kind not in present:
                problems.append(f"{group} lacks {group}_{kind} ({master})")
            elif components[present[kind]][0] != master:
                problems.append(f"{group}_{kind} is {components[present[kind]][0]}, planned {master}")

        # Gate inputs on the group's tie and outputs free. A flop has its
        # data input on the tie, its clock on the domain's tree, and its
        # scan pins and output on a chain. A spare on the used list has its
        # inputs off the tie and its output loaded instead, and a used flop
        # keeps its scan connection as it was.
        tie = present.get("tie")
        leaves = set()
        chains = []
        group_used = 0
        for kind, name in present.items():
            pins = layout.pins(name)
            flop = kind != "tie" and layout.is_scan_flop(name)
            off_tie = []
            tied = []
            loaded = []
            faults = []
            if flop:
                faults, logic = scan_faults(name, tie, keep)
                if logic:
                    loaded.append(f"{name}/Q drives {len(logic)} pins off the chain, such as "
                                  f"{logic[0][0]}/{logic[0][1]}")
                chains.append(layout.chain_of(name))
            for pin, direction in pins.items():
                net = layout.pin_net.get((name, pin))
                if direction == "OUTPUT" and kind != "tie" and not flop:
                    loads = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)]
                    if loads:
                        loaded.append(f"{name}/{pin} drives {len(loads)} pins")
                elif direction == "INPUT" and pin == "CLK":
                    path, root = clock_path(name)
                    if root != roots.get(domain):
                        problems.append(f"{name}/CLK reaches {root or 'no clock root'}, not the {domain} root")
                    elif path:
                        leaves.add(path[0])
                    keep.update(path)
                elif direction == "INPUT" and not (flop and pin in SCAN_PINS):
                    wanted = "HI" if pin in ("RESET_B", "SET_B") else "LO"
                    driver = layout.drivers.get(net)
                    if driver != (tie, wanted):
                        off_tie.append(f"{name}/{pin} is not on {group}_tie {wanted}")
                    if pin not in CONTROL_PINS and driver is not None and driver[0] == tie:
                        tied.append(pin)
            problems.extend(faults)
            if used is not None and name in used:
                group_used += 1
                if kind == "tie":
                    problems.append(f"{name} is listed as used, but it is the group's tie cell")
                    continue
                if flop and tied:
                    problems.append(f"{name} is listed as used but still tied: {', '.join(tied)} on {group}_tie")
                elif not off_tie:
                    problems.append(f"{name} is listed as used but still tied: every input is on {group}_tie")
                if not loaded:
                    what = "its Q drives only the chain" if flop else "its output drives nothing"
                    problems.append(f"{name} is listed as used but still tied: {what}")
            elif used is not None and (off_tie or loaded):
                problems.append(f"{name} is used but not listed: {'; '.join(off_tie + loaded)}")
            else:
                problems.extend(off_tie + loaded)
        xs = [components[name][2] / dbu for name in present.values()]
        ys = [components[name][3] / dbu for name in present.values()]
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        rows.append((group, region, domain, f"{len(present)}/{len(cells)}", str(group_used),
                     f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}", f"{spread:.1f}",
                     ", ".join(sorted(leaves)) or "-",
                     ", ".join("-" if chain is None else str(chain) for chain in chains) or "-"))

    extra = sorted(name for name in components if name.startswith(prefix + "_") and name not in seen)
    if extra:
        problems.append(f"{len(extra)} spare cells outside the plan, such as {extra[0]}")
    for name in sorted(set(used or {}) - seen):
        problems.append(f"{name} is listed as used but is no spare cell of the layout")
    return rows, problems, keep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--excerpt", help="write the spare cells and the cells that their rules reach as a small DEF")
    parser.add_argument("--drop", action="append", default=[], help="group to leave out of the excerpt")
    parser.add_argument("--used", help="spares that a metal-only ECO connected, one a line with the reason after it")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    directions = read_directions([kit_lef()] + args.lef)
    print(f"spare_table: reading {args.def_file}")
    design = read_def(args.def_file)
    print(f"spare_table: {len(design['components'])} components, {len(design['nets'])} nets")

    # Spares that an ECO connected, each with its reason
    problems = []
    used = None
    if args.used:
        used = read_used(args.used, problems)
        print(f"spare_table: {len(used)} spares listed as used in {args.used}")

    rows, faults, keep = check_spares(design, settings, directions, used)
    problems.extend(faults)
    groups, _ = planned_groups(settings)

    # Print the table for the run record
    head = ("group", "channel", "domain", "cells", "used", "x (um)", "y (um)", "spread (um)", "flop clock driver",
            "flop chains")
    if used is None:
        head = head[:4] + head[5:]
        rows = [row[:4] + row[5:] for row in rows]
    if rows:
        widths = [max(len(str(row[column])) for row in rows + [head]) for column in range(len(head))]
        rule = "  ".join("=" * width for width in widths)
        print()
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()

    if args.excerpt:
        names = excerpt_names(design, settings, keep, used, args.drop)
        write_excerpt(args.excerpt, design, names, [f"Spare cells of {os.path.basename(args.def_file)}"
                                                    f" and the cells that their rules reach"])
        print(f"spare_table: wrote {len(names)} components to {args.excerpt}")

    total = sum(int(row[3].split("/")[0]) for row in rows)
    flops = sum(len(row[-1].split(", ")) for row in rows if row[-1] != "-")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"spare_table: {len(problems)} problems in {len(groups)} planned groups")
        return 1
    if used is not None:
        print(f"spare_table: all {len(groups)} groups and {total} cells present, {len(used)} used spares connected, "
              f"the others with inputs tied and outputs free, {flops} flops on their domain's tree and chain")
        return 0
    print(f"spare_table: all {len(groups)} groups and {total} cells present, inputs tied, outputs free, "
          f"{flops} flops on their domain's tree and chain")
    return 0


def kit_lef():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    return os.path.join(platform, "sky130_fd_sc_hd_merged.lef")


def read_used(path, problems):
    used = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if not words or words[0].startswith("#"):
            continue
        used[words[0]] = words[1].strip() if len(words) > 1 else ""
        if not used[words[0]]:
            problems.append(f"{words[0]} is listed as used without a reason")
    return used


def excerpt_names(design, settings, keep, used=None, dropped=()):
    # The spare cells, the cells that their rules reached, and every cell
    # on a data net of a used spare
    prefix = settings["SPARE_PREFIX"]
    names = {name for name in design["components"] if name.startswith(prefix + "_")} | keep
    for name in used or {}:
        for net, connections in design["nets"].items():
            pins = [pin for inst, pin in connections if inst == name]
            if pins and not set(pins) & {"CLK", "SCE"} and not re.match(rf"{prefix}_.*_(low|high)$", net):
                names.update(inst for inst, _ in connections if inst in design["components"])
    return {name for name in names if not any(name.startswith(group + "_") for group in dropped)}


def write_excerpt(path, design, names, comments):
    with open(path, "w") as out:
        for line in comments:
            out.write(f"# {line}\n")
        for line in design["header"]:
            out.write(line + "\n")
        out.write(f"COMPONENTS {len(names)} ;\n")
        for name in sorted(names):
            master, status, x, y, orient = design["components"][name]
            out.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        kept = {}
        for net, connections in design["nets"].items():
            if any(inst in names for inst, _ in connections):
                kept[net] = [entry for entry in connections if entry[0] in names or entry[0] == "PIN"]
        out.write(f"NETS {len(kept)} ;\n")
        for net in sorted(kept):
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in kept[net])
            out.write(f"    - {net} {pins} ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    sys.exit(main())
