#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cell and SRAM layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="kcal")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells and macros")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the LEFs by full path,
    # since the technology's own LEF paths count from the DEF's folder
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")
    print(f"stream_gds: read {args.def_file}")

    # Empty the abstracts of the cells, keep the vias, and read the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)
        print(f"stream_gds: merged {path}")

    # Copy the block's pin shapes to the drawing datatype, so that the metal
    # of the pins is there for the checks and for the chip's wires
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 16:
            continue
        shapes = top.shapes(layout.layer(info))
        if shapes.size():
            top.shapes(layout.layer(info.layer, 20)).insert(shapes)
            copied += shapes.size()
    print(f"stream_gds: {copied} pin shapes copied to datatype 20")

    # Keep the top and what it uses, and stop on a cell without a layout
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)
    empty = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name != args.top]
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, {', '.join(empty[:10])}")
    out.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file} with {out.cells()} cells")


if __name__ == "__main__":
    main()
