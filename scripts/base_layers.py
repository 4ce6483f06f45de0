#!/usr/bin/env python3
"""Base layers of a metal-only change against the layout it started from."""

import argparse
import sys
from collections import Counter

import klayout.db as db

# Layers that a metal-only change may alter: mcon, met1 to met5 and their cuts
METAL_LAYERS = {68, 69, 70, 71, 72}
MCON = (67, 44)
NAMES = {
    (64, 20): "nwell", (64, 18): "dnwell", (64, 44): "pwell", (65, 20): "diff", (65, 44): "tap",
    (66, 20): "poly", (66, 44): "licon", (67, 20): "li1", (93, 44): "nsdm", (94, 20): "psdm",
    (78, 44): "hvtp", (125, 44): "lvtn", (95, 20): "npc", (75, 20): "hvi", (81, 4): "areaid.standardc",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def is_base(info):
    return info.layer not in METAL_LAYERS and (info.layer, info.datatype) != MCON


def is_wiring(cell):
    # Via cells of the routing, which the DEF reader names after the via
    return cell.name.startswith("VIA")


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"base_layers: no cell {top_name} in {path}")
    print(f"base_layers: read {path}, {layout.cells()} cells")
    return layout, top


def placements(layout, cell, skip_wiring):
    # Each instance as its cell's name, transformation and array
    found = Counter()
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if skip_wiring and is_wiring(child):
            continue
        array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else ()
        found[(child.name, str(inst.trans), array)] += 1
    return found


def library_cells(layout, top):
    # Cells under the top that are not routing vias, with what they call
    cells = set()
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if not is_wiring(child):
            cells.add(child.cell_index())
    for index in list(cells):
        cells.update(layout.cell(index).called_cells())
    return {layout.cell(index).name: layout.cell(index) for index in cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--top", default="kcal")
    parser.add_argument("--show", type=int, default=10, help="differences to print of each kind")
    args = parser.parse_args()

    start, start_top = read(args.start, args.top)
    final, final_top = read(args.final, args.top)
    if abs(start.dbu - final.dbu) > 1e-12:
        sys.exit(f"base_layers: database units differ, {start.dbu} and {final.dbu}")
    problems = []

    # The same layers on both sides, every base layer of either
    infos = {}
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if is_base(info):
                infos[(info.layer, info.datatype)] = info
    pairs = [(info, start.layer(info), final.layer(info)) for _, info in sorted(infos.items())]
    print(f"base_layers: {len(pairs)} base layers: {' '.join(layer_name(info) for info, _, _ in pairs)}")

    # Same cells at the same places in the top
    before = placements(start, start_top, True)
    after = placements(final, final_top, True)
    missing = before - after
    extra = after - before
    for (name, trans, _), count in list(missing.items())[:args.show]:
        problems.append(f"placement: {name} at {trans} is gone from the change's top ({count})")
    for (name, trans, _), count in list(extra.items())[:args.show]:
        problems.append(f"placement: {name} at {trans} is new in the change's top ({count})")
    if sum(missing.values()) + sum(extra.values()) > 2 * args.show:
        problems.append(f"placement: {sum(missing.values())} instances gone and {sum(extra.values())} new in all")
    print(f"base_layers: {sum(after.values())} cell instances in the top, {sum(missing.values())} gone, "
          f"{sum(extra.values())} new")

    # The cells themselves: the same shapes on every base layer and the same
    # children at the same places
    start_cells = library_cells(start, start_top)
    final_cells = library_cells(final, final_top)
    for name in sorted(set(start_cells) ^ set(final_cells))[:args.show]:
        problems.append(f"cells: {name} is used on one side only")
    changed = 0
    for name in sorted(set(start_cells) & set(final_cells)):
        old, new = start_cells[name], final_cells[name]
        differs = placements(start, old, False) != placements(final, new, False)
        for info, old_layer, new_layer in pairs:
            if differs:
                break
            differs = not (db.Region(old.shapes(old_layer)) ^ db.Region(new.shapes(new_layer))).is_empty()
        if differs:
            changed += 1
            if changed <= args.show:
                problems.append(f"cells: {name} differs in its base layers or children")
    print(f"base_layers: {len(final_cells)} cell definitions compared, {changed} differ")

    # The routing's own base-layer shapes, the landing of mcon vias on li1
    # among them. Where they differ, the flat layer decides, since a landing
    # may lie inside a pin.
    library = [[cell.cell_index() for cell in cells.values()] for cells in (start_cells, final_cells)]
    for info, old_layer, new_layer in pairs:
        regions = []
        for top, layer, cells in ((start_top, old_layer, library[0]), (final_top, new_layer, library[1])):
            shapes = top.begin_shapes_rec(layer)
            if cells:
                shapes.unselect_cells(cells)
            regions.append(db.Region(shapes))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        places = []
        for polygon in difference.each_merged():
            box = polygon.bbox()
            flat = [db.Region(top.begin_shapes_rec_touching(layer, box)) & db.Region(box)
                    for top, layer in ((start_top, old_layer), (final_top, new_layer))]
            if not (flat[0] ^ flat[1]).is_empty():
                places.append(box)
        print(f"base_layers: {layer_name(info)} routing shapes differ in {difference.count()} places, "
              f"{len(places)} of them on the flat layer")
        for box in places[:args.show]:
            problems.append(f"{layer_name(info)} differs at ({box.left * final.dbu:.3f}, {box.bottom * final.dbu:.3f})"
                            f" - ({box.right * final.dbu:.3f}, {box.top * final.dbu:.3f})")
        if len(places) > args.show:
            problems.append(f"{layer_name(info)} differs in {len(places)} places in all")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"base_layers: {args.final} changes the base layers of {args.start}")
        return 1
    print(f"base_layers: {args.final} has the base layers and cell placement of {args.start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
