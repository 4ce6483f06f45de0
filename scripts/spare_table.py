#!/usr/bin/env python3
"""Spare cell groups of a layout, as a table for the run record."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--excerpt", help="write the spare cells and their clock paths as a small DEF")
    parser.add_argument("--drop", action="append", default=[], help="group to leave out of the excerpt")
    parser.add_argument("--used", help="spares that a metal-only ECO connected, one a line with the reason after it")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    directions = read_directions([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + args.lef)
    print(f"spare_table: reading {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    dbu = design["dbu"]
    print(f"spare_table: {len(components)} components, {len(nets)} nets")

    groups, cells = planned_groups(settings)
    prefix = settings["SPARE_PREFIX"]
    roots = dict(zip(settings["CLOCK_ROOT_PINS"].split()[0::2],
                     [pin.split("/")[0] for pin in settings["CLOCK_ROOT_PINS"].split()[1::2]]))
    if not groups or not cells:
        print("FAIL plan: no spare groups or cells in the settings")
        return 1

    # Connections of every pin, and the driver of every net
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst in components and directions.get(components[inst][0], {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_path(inst):
        # Leaf driver and root of a clock pin, through buffers and inverters
        path = []
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net not in drivers:
                return path, None
            source = drivers[net][0]
            path.append(source)
            if source in roots.values():
                return path, source
            if not re.search(r"__(clk)?(buf|inv|dlybuf)", components[source][0]):
                return path, None
            net = pin_net.get((source, "A"))
        return path, None

    # Spares that an ECO connected, each with its reason
    problems = []
    used = None
    if args.used:
        used = {}
        for line in open(args.used):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            used[words[0]] = words[1].strip() if len(words) > 1 else ""
            if not used[words[0]]:
                problems.append(f"{words[0]} is listed as used without a reason")
        print(f"spare_table: {len(used)} spares listed as used in {args.used}")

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

        # Inputs on the group's tie, clocks on the domain's tree, outputs
        # free. A spare on the used list must instead have an input off its
        # tie and a load on its output, though other inputs may stay tied.
        tie = present.get("tie")
        leaves = set()
        group_used = 0
        for kind, name in present.items():
            master = components[name][0]
            off_tie = []
            loaded = []
            for pin, direction in directions.get(master, {}).items():
                net = pin_net.get((name, pin))
                if direction == "OUTPUT":
                    loads = [entry for entry in nets.get(net, []) if entry != (name, pin)]
                    if kind != "tie" and loads:
                        loaded.append(f"{name}/{pin} drives {len(loads)} pins")
                elif direction == "INPUT" and pin == "CLK":
                    path, root = clock_path(name)
                    if root != roots.get(domain):
                        problems.append(f"{name}/CLK reaches {root or 'no clock root'}, not the {domain} root")
                    elif path:
                        leaves.add(path[0])
                    keep.update(path)
                elif direction == "INPUT":
                    wanted = "HI" if pin in ("RESET_B", "SET_B") else "LO"
                    if net is None or drivers.get(net) != (tie, wanted):
                        off_tie.append(f"{name}/{pin} is not on {group}_tie {wanted}")
            if used is not None and name in used:
                group_used += 1
                if kind == "tie":
                    problems.append(f"{name} is listed as used, but it is the group's tie cell")
                    continue
                if not off_tie:
                    problems.append(f"{name} is listed as used but still tied: every input is on {group}_tie")
                if not loaded:
                    problems.append(f"{name} is listed as used but still tied: its output drives nothing")
            elif used is not None and (off_tie or loaded):
                problems.append(f"{name} is used but not listed: {'; '.join(off_tie + loaded)}")
            else:
                problems.extend(off_tie + loaded)
        xs = [components[name][2] / dbu for name in present.values()]
        ys = [components[name][3] / dbu for name in present.values()]
        spread = max(max(xs) - min(xs), max(ys) - min(ys))
        rows.append((group, region, domain, f"{len(present)}/{len(cells)}", str(group_used),
                     f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}", f"{spread:.1f}",
                     ", ".join(sorted(leaves)) or "-"))

    extra = sorted(name for name in components if name.startswith(prefix + "_") and name not in seen)
    if extra:
        problems.append(f"{len(extra)} spare cells outside the plan, such as {extra[0]}")
    for name in sorted(set(used or {}) - seen):
        problems.append(f"{name} is listed as used but is no spare cell of the layout")

    # Print the table for the run record
    head = ("group", "channel", "domain", "cells", "used", "x (um)", "y (um)", "spread (um)", "flop clock driver")
    if used is None:
        head = head[:4] + head[5:]
        rows = [row[:4] + row[5:] for row in rows]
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
        names = {name for name in components if name.startswith(prefix + "_")
                 and not any(name.startswith(group + "_") for group in args.drop)} | keep
        for name in used or {}:
            for net, connections in nets.items():
                if any(inst == name for inst, _ in connections) and not re.match(rf"{prefix}_.*_(low|high)$", net):
                    names.update(inst for inst, _ in connections if inst in components)
        write_excerpt(args.excerpt, design, names, args.def_file, args.drop, bool(used))
        print(f"spare_table: wrote {len(names)} components to {args.excerpt}")

    total = sum(int(row[3].split("/")[0]) for row in rows)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"spare_table: {len(problems)} problems in {len(groups)} planned groups")
        return 1
    if used is not None:
        print(f"spare_table: all {len(groups)} groups and {total} cells present, {len(used)} used spares connected, "
              f"the others with inputs tied and outputs free, flops on their domain's tree")
        return 0
    print(f"spare_table: all {len(groups)} groups and {total} cells present, inputs tied, outputs free, "
          f"flops on their domain's tree")
    return 0


def write_excerpt(path, design, names, source, dropped, with_used=False):
    with open(path, "w") as out:
        out.write(f"# Spare cells of {os.path.basename(source)} and the clock paths of their flops")
        if with_used:
            out.write(", the cells on the nets of the used spares")
        out.write(f", without {', '.join(dropped)}\n" if dropped else "\n")
        for line in design["header"]:
            out.write(line + "\n")
        out.write(f"COMPONENTS {len(names)} ;\n")
        for name in sorted(names):
            master, status, x, y, orient = design["components"][name]
            out.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        kept = {net: [entry for entry in connections if entry[0] in names]
                for net, connections in design["nets"].items()}
        kept = {net: connections for net, connections in kept.items() if connections}
        out.write(f"NETS {len(kept)} ;\n")
        for net in sorted(kept):
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in kept[net])
            out.write(f"    - {net} {pins} ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    sys.exit(main())
