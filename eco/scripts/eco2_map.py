#!/usr/bin/env python3
"""Picture of the spares that a metal-only ECO used and the nets it rerouted."""

import argparse
import re
import sys

from congestion_map import read_layout
from eco_map import components, write_png
from rerouted_nets import read_def, wiring

WHITE = (255, 255, 255)
MACRO = (200, 200, 200)
CELL = (225, 225, 225)
SPARE = (40, 160, 60)
USED = (220, 30, 30)
EDITED = (20, 80, 220)
NEIGHBOUR = (240, 140, 0)


def read_sizes(path):
    # Width and height of each cell of a LEF, in um
    sizes = {}
    macro = None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def names(path):
    # First word of each line of a list
    return [line.split()[0] for line in open(path) if line.split()]


class Picture:
    def __init__(self, x0, y0, x1, y1, scale):
        self.x0, self.y0, self.scale = x0, y0, scale
        self.width = int((x1 - x0) / scale) + 1
        self.height = int((y1 - y0) / scale) + 1
        self.pixels = [[WHITE] * self.width for _ in range(self.height)]

    def point(self, x, y):
        return int((x - self.x0) / self.scale), int((y - self.y0) / self.scale)

    def box(self, x0, y0, x1, y1, colour, fill=True):
        left, bottom = self.point(x0, y0)
        right, top = self.point(x1, y1)
        for row in range(max(0, bottom), min(self.height, top + 1)):
            for column in range(max(0, left), min(self.width, right + 1)):
                if fill or row in (bottom, top) or column in (left, right):
                    self.pixels[row][column] = colour

    def dot(self, x, y, colour, size):
        column, row = self.point(x, y)
        for r in range(row - size, row + size + 1):
            for c in range(column - size, column + size + 1):
                if 0 <= r < self.height and 0 <= c < self.width:
                    self.pixels[r][c] = colour

    def line(self, x0, y0, x1, y1, colour, size):
        start, end = self.point(x0, y0), self.point(x1, y1)
        steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
        for step in range(steps + 1):
            column = start[0] + (end[0] - start[0]) * step // steps
            row = start[1] + (end[1] - start[1]) * step // steps
            for r in range(row - size, row + size + 1):
                for c in range(column - size, column + size + 1):
                    if 0 <= r < self.height and 0 <= c < self.width:
                        self.pixels[r][c] = colour


def segments(text, dbu):
    # Wires of a net as pairs of points in um, and its vias as points
    _, elements = wiring(text)
    lines = []
    points = []
    for element in elements:
        coordinates = [item for item in element if isinstance(item, tuple) and item[0] != "RECT"]
        xy = [(int(point[0]) / dbu, int(point[1]) / dbu) for point in coordinates]
        if len(xy) >= 2:
            lines.extend(zip(xy, xy[1:]))
        elif xy:
            points.append(xy[0])
    return lines, points


def draw(picture, cells, sizes, spares, used, nets, edited, size):
    if sizes:
        for master, x, y in cells.values():
            if master in sizes:
                width, height = sizes[master]
                picture.box(x, y, x + width, y + height, CELL, fill=False)
    for name in spares:
        _, x, y = cells[name]
        picture.dot(x, y, SPARE, size)
    for name, (lines, points) in nets.items():
        colour = EDITED if name in edited else NEIGHBOUR
        for (x0, y0), (x1, y1) in lines:
            picture.line(x0, y0, x1, y1, colour, max(0, size - 1))
        for x, y in points:
            picture.dot(x, y, colour, size)
    for name in used:
        master, x, y = cells[name]
        width, height = sizes.get(master, (1.0, 2.72))
        if sizes:
            picture.box(x, y, x + width, y + height, USED)
        else:
            picture.dot(x, y, USED, size + 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF after the ECO")
    parser.add_argument("--rerouted", required=True, help="rerouted nets, one a line")
    parser.add_argument("--edited", required=True, help="nets whose pins the ECO moved, one a line")
    parser.add_argument("--used", required=True, help="spares used, one a line")
    parser.add_argument("--lef", help="cell LEF, to draw cell outlines in the close-up")
    parser.add_argument("--png", required=True, help="picture of the whole die")
    parser.add_argument("--zoom", help="close-up of the changed area")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel of the whole die")
    args = parser.parse_args()

    die, macros = read_layout(args.def_file)
    cells = components(args.def_file)
    _, def_nets = read_def(args.def_file)
    dbu = 1000
    for line in open(args.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
            break
    used = names(args.used)
    rerouted = names(args.rerouted)
    edited = set(names(args.edited))
    missing = [name for name in used if name not in cells] + [name for name in rerouted if name not in def_nets]
    if missing:
        sys.exit(f"eco2_map: not in {args.def_file}: {', '.join(missing[:10])}")
    spares = [name for name in cells if name.startswith(args.prefix + "_") and name not in used]
    nets = {name: segments(def_nets[name], dbu) for name in rerouted}
    print(f"eco2_map: {len(used)} spares used of {len(spares) + len(used)}, {len(rerouted)} nets rerouted, "
          f"{len(set(rerouted) - edited)} of them neighbours")

    # Whole die: grey macros, green spares, red used spares, blue edited
    # nets, orange neighbours that the router moved
    whole = Picture(0, 0, die[2], die[3], args.scale)
    for _, x0, y0, x1, y1 in macros:
        whole.box(x0, y0, x1, y1, MACRO)
    draw(whole, cells, {}, spares, used, nets, edited, 1)
    write_png(args.png, whole.pixels)
    print(f"eco2_map: picture in {args.png}")

    # Close-up round every used spare and rerouted wire, with cell outlines
    if args.zoom:
        xs = [cells[name][1] for name in used] + [x for lines, points in nets.values()
                                                  for pair in lines for x, _ in pair] \
            + [x for _, points in nets.values() for x, _ in points]
        ys = [cells[name][2] for name in used] + [y for lines, points in nets.values()
                                                  for pair in lines for _, y in pair] \
            + [y for _, points in nets.values() for _, y in points]
        margin = 10.0
        x0, x1 = min(xs) - margin, max(xs) + margin
        y0, y1 = min(ys) - margin, max(ys) + margin
        scale = max((x1 - x0) / 1200, (y1 - y0) / 1200, 0.05)
        close = Picture(x0, y0, x1, y1, scale)
        for _, mx0, my0, mx1, my1 in macros:
            close.box(mx0, my0, mx1, my1, MACRO)
        draw(close, cells, read_sizes(args.lef) if args.lef else {}, spares, used, nets, edited, 1)
        write_png(args.zoom, close.pixels)
        print(f"eco2_map: close-up of ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um in {args.zoom}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
