#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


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


def tcl_dict(text):
    # Read a Tcl dict whose values are brace lists
    out = {}
    for match in re.finditer(r"(\w+)\s+\{([^}]*)\}", text):
        out[match.group(1)] = match.group(2).split()
    return out


def read_lef(paths):
    # Sizes and pin directions of the cells
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    # Outline, rows, components, pins, nets and the layers in use
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            if words[1].startswith("TIE_ROW_"):
                design.setdefault("tie_rows", []).append(design["rows"][-1])
        match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
        if match:
            section = match.group(1)
            continue
        if stripped.startswith("END ") and section and stripped.split()[1] == section:
            section = None
            continue
        if not section:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    for layer in re.findall(r"(?:LAYER|ROUTED|NEW|FIXED|COVER)\s+(met\d|li1)", text):
        design["layers"].add(layer)
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        if match and placed and "+ SPECIAL" not in text:
            design["pins"][match.group(1)] = (match.group(2), int(placed.group(1)), int(placed.group(2)),
                                              layer.group(1) if layer else "")
    elif section == "NETS":
        match = re.match(r"- (\S+)", text)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", text)


def core_box(design):
    rows = design["rows"]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows)
    return x0, y0, x1, y1 + 2720


def check_outline(check, design, sizes, settings, synth_area):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    frozen = [float(value) for value in settings["DIE_AREA"].split()]
    check.result("frozen die", all(abs(a - b) < 0.005 for a, b in zip(die, frozen)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, frozen "
                 f"{frozen[2] - frozen[0]:.2f} x {frozen[3] - frozen[1]:.2f} um")
    x0, y0, x1, y1 = core_box(design)
    frozen = [float(value) for value in settings["CORE_AREA"].split()]
    core = [x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu]
    check.result("frozen core", all(abs(a - b) < 0.005 for a, b in zip(core, frozen)),
                 f"rows cover {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, frozen core "
                 + " ".join(f"{value:.2f}" for value in frozen))
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    wanted = float(settings["CORE_ASPECT_RATIO"])
    check.result("aspect", abs(aspect - wanted) <= 0.01 * wanted and width > height,
                 f"core {width:.1f} x {height:.1f} um, {aspect:.3f}:1 east to west, rule {wanted}:1")

    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    macro_area = 0.0
    keepout_area = 0.0
    cell_area = 0.0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith("sky130_sram_"):
            macro_area += w * h
            keepout_area += (w + 2 * halo) * (h + 2 * halo) - w * h
        elif "fill" not in master:
            cell_area += w * h
    placeable = width * height - macro_area - keepout_area
    placed = 100.0 * cell_area / placeable
    limit = float(settings["PLACED_UTILIZATION_MAX"])
    check.result("placed utilization", placed <= limit,
                 f"{placed:.1f}% of {placeable / 1e6:.3f} mm2 placeable, limit {limit}%")
    if synth_area is not None:
        outline = 100.0 * synth_area / placeable
        rule = float(settings["CORE_UTILIZATION"])
        check.result("outline utilization", abs(outline - rule) <= 1.0,
                     f"synthesized cells {outline:.1f}% of the placeable area, rule {rule}%")


def macros_of(design, sizes):
    found = {}
    for name, entry in design["components"].items():
        if entry[0].startswith("sky130_sram_"):
            found[name] = entry
    return found


def check_macros(check, design, sizes, settings):
    dbu = design["dbu"]
    macros = macros_of(design, sizes)
    plan = {}
    for group, key in (("g_basis", "BASIS_ORIENTATIONS"), ("g_phase", "PHASE_ORIENTATIONS"), ("g_map", "MAP_ORIENTATIONS")):
        for index, orient in enumerate(settings[key].split()):
            plan[f"{group}\\[{index}\\]"] = orient
    wrong = []
    missing = []
    for prefix, orient in plan.items():
        names = [name for name in macros if name.startswith(prefix + ".")]
        if not names:
            missing.append(prefix.replace("\\", ""))
            continue
        have = ORIENTS.get(macros[names[0]][4], macros[names[0]][4])
        if have != orient:
            wrong.append(f"{names[0]} {have} (plan {orient})")
    check.result("macro orientation", not wrong and not missing,
                 f"{len(plan) - len(wrong) - len(missing)} of {len(plan)} as planned"
                 + (f"; wrong: {', '.join(wrong)}" if wrong else "")
                 + (f"; missing: {', '.join(missing)}" if missing else ""))

    grid = 5 * dbu // 1000
    x0, y0, x1, y1 = core_box(design)
    off = [name for name, entry in macros.items()
           if entry[2] % grid or entry[3] % grid or entry[2] < x0 or entry[3] < y0
           or entry[2] + sizes[entry[0]][0 if entry[4] in ("N", "S", "FN", "FS") else 1] * dbu > x1 + 1
           or entry[3] + sizes[entry[0]][1 if entry[4] in ("N", "S", "FN", "FS") else 0] * dbu > y1 + 1]
    check.result("macro placement", not off and macros,
                 f"{len(macros)} macros on the manufacturing grid inside the core" if not off
                 else "off grid or outside the core: " + ", ".join(off))


def check_keepouts(check, design, sizes, settings):
    dbu = design["dbu"]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu
    edge = float(settings.get("GAP_ROW_KEEPOUT", settings["MACRO_PLACE_HALO"].split()[0])) * dbu
    boxes = []
    for name, (master, status, x, y, orient) in macros_of(design, sizes).items():
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes.append((name, x - halo, y - edge, x + w * dbu + halo, y + h * dbu + edge))
    # A tie row in a narrow gap holds the ties of the pins there and the taps
    # beside them, and nothing else
    allowed = {settings["TIE_CELL"], settings["TAP_CELL_NAME"]}
    tie_rows = design.get("tie_rows", [])
    inside = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("sky130_sram_") or master not in sizes:
            continue
        w, h = sizes[master]
        on_tie_row = any(y == ry and rx <= x and x + w * dbu <= rx + count * step for rx, ry, count, step in tie_rows)
        if on_tie_row and master in allowed:
            continue
        if on_tie_row:
            inside.append(f"{name} ({master}) on a tie row")
            continue
        for macro, bx0, by0, bx1, by1 in boxes:
            if x < bx1 and x + w * dbu > bx0 and y < by1 and y + h * dbu > by0:
                inside.append(f"{name} by {macro}")
                break
    check.result("keep-outs", not inside,
                 f"no cell within {halo / dbu:.0f} um of a macro side or {edge / dbu:.0f} um of a port edge" if not inside
                 else f"{len(inside)} cells inside, such as "
                 + "; ".join(sorted(inside, key=lambda entry: "on a tie row" not in entry)[:3]))


def check_pins(check, design, settings):
    dbu = design["dbu"]
    dx0, dy0, dx1, dy1 = design["die"]
    sides = tcl_dict(settings["PIN_SIDES"])
    tolerance = 2 * dbu
    wrong = []
    unmatched = []
    for pin, (net, x, y, layer) in design["pins"].items():
        plain = pin.replace("\\", "")
        side = next((side for side, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)), None)
        if side is None:
            unmatched.append(plain)
            continue
        at = {"left": abs(x - dx0) <= tolerance, "right": abs(x - dx1) <= tolerance,
              "bottom": abs(y - dy0) <= tolerance, "top": abs(y - dy1) <= tolerance}
        if not at[side]:
            wrong.append(f"{plain} at ({x / dbu:.1f}, {y / dbu:.1f}) not {side}")
    check.result("pin sides", not wrong and not unmatched and design["pins"],
                 f"{len(design['pins'])} pins on their sides" if not wrong and not unmatched
                 else "; ".join(wrong[:5] + [f"{name} has no side" for name in unmatched[:5]]))


def check_layers(check, design, settings):
    top = settings["MAX_ROUTING_LAYER"]
    limit = int(top.replace("met", ""))
    above = sorted(layer for layer in design["layers"] if layer.startswith("met") and int(layer[3:]) > limit)
    check.result("routing layers", not above and limit <= 4,
                 f"shapes on {', '.join(sorted(design['layers']))}, top layer {top}" if not above
                 else f"shapes on {', '.join(above)} above {top}")


def check_chains(check, design, directions, settings):
    components = design["components"]
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = directions.get(components.get(inst, ("",))[0], {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_net = {name: entry[0] for name, entry in design["pins"].items()}
    buffer = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal)")
    # bufinv is an inverting buffer, with output Y
    inverter = re.compile(r"__(clk)?(buf)?inv")
    root = re.compile(settings["SCAN_ROOT_PATTERN"])
    first_stage = re.compile(settings["SCAN_FIRST_STAGE_PATTERN"])
    gate_master = settings["SCAN_OUT_GATE"]

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net not in drivers:
                return None
            source, _pin = drivers[net]
            found = root.match(source)
            if found:
                return found.group(1)
            # step back through a clock gate as through a buffer
            if re.search(r"__sdlclkp", components[source][0]):
                net = pin_net.get((source, "CLK"))
            elif re.search(r"__(clk)?(buf|inv)", components[source][0]):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    def output_port(inst):
        # The scan output that a gate drives, through buffers and inverter pairs
        net = pin_net.get((inst, "X"))
        inverted = False
        for _ in range(16):
            ports = [pin for source, pin in design["nets"].get(net, []) if source == "PIN"]
            if ports:
                return None if inverted else ports[0]
            after = [load for load, pin in loads.get(net, []) if buffer.search(components[load][0])]
            if not after:
                return None
            inverted ^= bool(inverter.search(components[after[0]][0]))
            net = pin_net.get((after[0], "Y" if inverter.search(components[after[0]][0]) else "X"))
        return None

    def next_loads(net):
        # Follow a net through buffers and inverter pairs to the scan data pins
        # and gates behind it
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if not inverted and (pin == "SCD" or (master == gate_master and output_port(inst))):
                    found.append((inst, pin))
                elif buffer.search(master):
                    flip = bool(inverter.search(master))
                    output = (inst, "Y") if flip else (inst, "X")
                    if output in pin_net:
                        queue.append((pin_net[output], inverted ^ flip))
        return found

    scan_flops = {name for name, entry in components.items() if entry[0].startswith("sky130_fd_sc_hd__sdf")}
    count = int(settings["SCAN_CHAIN_COUNT"])
    seen = set()
    problems = []
    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        end_gate = None
        while net is not None and len(chain) <= len(scan_flops):
            hits = next_loads(net)
            flops = [inst for inst, pin in hits if pin == "SCD"]
            gates = [inst for inst, pin in hits if components[inst][0] == gate_master]
            if flops:
                chain.append(flops[0])
                net = pin_net.get((flops[0], "Q"))
            elif gates:
                end_gate = gates[0]
                break
            else:
                break
        domains = {domain(inst) for inst in chain}
        end_port = output_port(end_gate) if end_gate else None
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        if end_port != f"scan_out[{index}]":
            problems.append(f"chain {index} does not end on scan_out[{index}] through a gate")
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} spans clock domains {sorted(map(str, domains))}")
        if first_stage.search(chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer first stage, {chain[-1]}")
        print(f"  chain {index}: {len(chain)} flops in {sorted(map(str, domains))}")
        seen.update(chain)
    left = scan_flops - seen
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    check.result("scan chains", not problems,
                 f"{count} chains hold all {len(scan_flops)} scan flops, each in one domain" if not problems
                 else "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--synth-area", help="area report of the synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--no-chains", action="store_true", help="skip the chains, before stitching")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef"))) + args.lef
    print(f"check_floorplan: reading {args.def_file}")
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_file)
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    synth_area = None
    if args.synth_area:
        for line in open(args.synth_area):
            if line.startswith("cell_area_um2"):
                synth_area = float(line.split()[1])

    check = Check()
    check_outline(check, design, sizes, settings, synth_area)
    check_macros(check, design, sizes, settings)
    check_keepouts(check, design, sizes, settings)
    check_pins(check, design, settings)
    check_layers(check, design, settings)
    if not args.no_chains:
        check_chains(check, design, directions, settings)
    print(f"check_floorplan: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
