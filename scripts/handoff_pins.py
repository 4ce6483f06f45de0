#!/usr/bin/env python3
"""Abstract pins against the GDS labels and the netlist ports."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from pin_table import read_lef

# sky130 GDS layers: metal number, and the drawing, pin and label datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5


def netlist_ports(path, top):
    """List the ports of the top module, one name a bit."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if start is None:
        sys.exit(f"handoff_pins: no module {top} in {path}")
    ports = []
    body = text[start.end():text.index("endmodule", start.end())]
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kcal")
    args = parser.parse_args()
    failures = []

    size, pins = read_lef(args.lef)
    signals = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    print(f"handoff_pins: {len(pins)} pins in {args.lef}")

    # Read the labels and the pin and drawing shapes of the top cell
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_pins: no cell {args.top} in {args.gds}")
    labels = {}
    for layer, number in METALS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((layer, point))
    print(f"handoff_pins: {sum(len(found) for found in labels.values())} labels in {args.gds}")

    # Check that each pin has its label on one of its shapes, and metal on
    # both the pin and the drawing datatype under every shape
    for name, pin in sorted(pins.items()):
        boxes = [(layer, db.Box(*(round(value / layout.dbu) for value in rect))) for layer, rect in pin["shapes"]]
        if not any(layer == label_layer and box.contains(point)
                   for layer, box in boxes for label_layer, point in labels.get(name, [])):
            failures.append(f"{name} has no label on its shapes")
        for layer, box in boxes:
            if layer not in METALS:
                failures.append(f"{name} has a shape on {layer}")
                continue
            for datatype in (DRAWING, PIN):
                index = layout.find_layer(METALS[layer], datatype)
                found = db.Region()
                if index is not None:
                    for shape in top.shapes(index).each_touching(box):
                        found.insert(shape.polygon)
                if not (db.Region(box) - found).is_empty():
                    failures.append(f"{name} lacks {layer} datatype {datatype} at {box}")
                    break
    extra = sorted(set(labels) - set(pins))
    if extra:
        failures.append(f"labels without a pin: {', '.join(extra[:10])}")
    print(f"handoff_pins: labels and shapes checked for {len(pins)} pins")

    # Compare the abstract's signal pins with the netlist's ports
    ports = netlist_ports(args.netlist, args.top)
    missing = sorted(set(ports) - set(signals))
    added = sorted(set(signals) - set(ports))
    if missing or added:
        failures.append(f"the abstract lacks ports {missing[:10]} and adds pins {added[:10]} against the netlist")
    print(f"handoff_pins: {len(ports)} netlist ports against {len(signals)} signal pins")

    for failure in failures[:20]:
        print(f"handoff_pins: FAIL {failure}")
    if failures:
        sys.exit(f"handoff_pins: {len(failures)} faults")
    print("handoff_pins: every pin matches its label, its shapes and a netlist port")


if __name__ == "__main__":
    main()
