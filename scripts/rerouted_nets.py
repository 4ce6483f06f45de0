#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one layout."""

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES")


def read_def(path):
    # Split the DEF into the text of each section, and each net's statement
    sections = {}
    nets = {}
    header = []
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r"(\w+) \d+ ;$", stripped)
            if match and match.group(1) in SECTIONS:
                section = match.group(1)
                sections[section] = []
            elif stripped != "END DESIGN":
                header.append(stripped)
            continue
        if stripped == f"END {section}":
            section = None
            continue
        if section != "NETS":
            sections[section].append(stripped)
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(statement)
            statement = []
            nets[text.split()[1]] = text
    sections["header"] = header
    return sections, nets


def wiring(text):
    # Connections and routing elements of one net, with '*' resolved
    head, _, rest = text.partition(" + ")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    elements = []
    tokens = (" + " + rest).rstrip(" ;").split()
    index = 0
    element = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                element = [tokens[index + 2]]
                elements.append(element)
                index += 3
                continue
            element = None
            index += 1
            continue
        if token == "NEW":
            element = [tokens[index + 1]]
            elements.append(element)
            index += 2
            continue
        if element is None:
            index += 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            element.append(("RECT", *tokens[index + 2:end]))
            index = end + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            previous = next((item for item in reversed(element) if isinstance(item, tuple)), None)
            point = tuple(previous[position] if value == "*" and previous else value
                          for position, value in enumerate(values))
            element.append(point)
            index = end + 1
            continue
        element.append(token)
        index += 1
    return pins, Counter(tuple(element) for element in elements)


def via_layers(lef_paths, vias_section):
    # Layers of each via, from the LEF files and the DEF's own vias
    layers = {}
    for path in lef_paths:
        via = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["LAYER"]:
                layers[via].append(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    for text in " ".join(vias_section).split(";"):
        match = re.match(r"\s*- (\S+)", text)
        if not match:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if found:
            layers[match.group(1)] = list(found.groups())
        else:
            layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", text)))
    return layers


def element_layers(element, vias):
    # A wire's layer, or the layers of the via that it ends in
    found = {element[0]}
    items = [item for item in element[1:] if isinstance(item, str)]
    for index, item in enumerate(items):
        if item in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "MASK") or re.fullmatch(r"-?\d+", item):
            continue
        if index and items[index - 1] in ("TAPERRULE", "STYLE", "MASK"):
            continue
        found.update(vias.get(item, [f"unknown via {item}"]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with via definitions")
    parser.add_argument("--edited", help="nets whose pins the change moved, one a line")
    parser.add_argument("--list", required=True, help="file for the rerouted nets, one a line")
    parser.add_argument("--report", help="report to append the figures to")
    parser.add_argument("--layers", default="mcon met1 via met2 via2 met3 via3 met4",
                        help="layers that changed wiring may use, besides the landing of mcon vias on li1")
    args = parser.parse_args()

    print(f"rerouted_nets: reading {args.start}")
    start_sections, start_nets = read_def(args.start)
    print(f"rerouted_nets: reading {args.final}")
    final_sections, final_nets = read_def(args.final)
    problems = []

    # Everything but the signal wiring must be as it was
    for name in sorted(set(start_sections) | set(final_sections)):
        if name in ("NETS", "VIAS"):
            continue
        if start_sections.get(name) != final_sections.get(name):
            problems.append(f"section {name} differs")

    vias = via_layers(args.lef, start_sections.get("VIAS", []) + final_sections.get("VIAS", []))
    rerouted = []
    layers = Counter()
    new_nets = []
    for name, text in final_nets.items():
        old_text = start_nets.get(name)
        if old_text == text:
            continue
        pins, elements = wiring(text)
        if old_text is None:
            new_nets.append(name)
            old_elements = Counter()
        else:
            old_pins, old_elements = wiring(old_text)
            if elements == old_elements:
                continue
        rerouted.append(name)
        for element in (elements - old_elements) + (old_elements - elements):
            for layer in element_layers(element, vias):
                layers[layer] += 1
    removed = sorted(set(start_nets) - set(final_nets))
    for layer in sorted(layers):
        allowed = layer in args.layers.split() or (layer == "li1" and "mcon" in args.layers.split())
        if not allowed:
            problems.append(f"changed wiring on {layer} ({layers[layer]} wires and vias)")

    edited = set()
    if args.edited:
        edited = {line.strip() for line in open(args.edited) if line.strip()}
    neighbours = sorted(set(rerouted) - edited)
    with open(args.list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(rerouted)))
    print(f"rerouted_nets: {len(rerouted)} nets rerouted, {len(new_nets)} of them new, "
          f"{len(set(rerouted) & edited)} with changed pins, {len(neighbours)} neighbours; "
          f"{len(removed)} nets removed")
    print("rerouted_nets: changed wires and vias by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    if args.report:
        with open(args.report, "a") as report:
            report.write(f"nets_rerouted {len(rerouted)}\n")
            report.write(f"nets_rerouted_new {len(new_nets)}\n")
            report.write(f"nets_rerouted_neighbours {len(neighbours)}\n")
            listed = " ".join(neighbours[:50]) + (" ..." if len(neighbours) > 50 else "")
            report.write(f"neighbour_nets {listed or 'none'}\n")
            report.write(f"nets_removed {len(removed)}\n")
            report.write("changed_layers " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items()))
                         + "\n")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
