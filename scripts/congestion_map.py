#!/usr/bin/env python3
"""Congestion of a global route by floorplan region."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_report(path):
    # Each entry of the router's report over capacity: direction, tracks
    # over and gcell box. The report also lists edges filled exactly to
    # capacity, whose congestion field reads 1 but which are no overflow.
    text = open(path).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    entries = [(m.group(1), int(m.group(3)) - int(m.group(2)), *map(float, m.groups()[4:])) for m in pattern.finditer(text)]
    return [entry for entry in entries if entry[1] > 0]


def read_full_edges(path):
    # Entries of the router's report that are filled exactly to capacity
    text = open(path).read()
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:\d+"
                         r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    return [tuple(map(float, m.groups()[2:])) for m in pattern.finditer(text) if m.group(1) == m.group(2)]


def read_layout(path):
    # Die, core rows and macro boxes of a placed DEF
    die = None
    rows = []
    macros = []
    sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(n) / 1000 for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        match = re.match(r"\s+- (\S+) (sky130_sram_\S+) \+ \w+ \( (\d+) (\d+) \)", line)
        if match:
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
    return die, macros


def region_of(x, y, die, macros, halo):
    # Name the place: a macro's keep-out, a gap between macros, or a channel
    columns = defaultdict(list)
    for name, x0, y0, x1, y1 in macros:
        columns[(round(x0), round(x1))].append((name, y0, y1))
    for (x0, x1), members in columns.items():
        if x0 - halo <= x < x1 + halo:
            members.sort(key=lambda entry: entry[1])
            for name, y0, y1 in members:
                if y0 <= y < y1:
                    return f"over {name.split('.')[0]}"
            below = [entry for entry in members if entry[2] <= y]
            above = [entry for entry in members if entry[1] > y]
            low = below[-1][0].split(".")[0] if below else "south edge"
            high = above[0][0].split(".")[0] if above else "north edge"
            return f"gap {low} to {high}"
    return f"channel x {int(x // 100) * 100}-{int(x // 100) * 100 + 100}"


def write_png(path, boxes, die, macros, scale):
    # Draw overflow as red over grey macros, one pixel per scale um
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for name, x0, y0, x1, y1 in macros:
        for row in range(int(y0 / scale), min(height, int(y1 / scale))):
            for column in range(int(x0 / scale), min(width, int(x1 / scale))):
                pixels[row][column] = (190, 190, 190)
    grid = defaultdict(int)
    for direction, overflow, x0, y0, x1, y1 in boxes:
        grid[(x0, y0, x1, y1)] += overflow
    peak = max(grid.values()) if grid else 1
    for (x0, y0, x1, y1), value in grid.items():
        level = min(1.0, value / peak * 2)
        colour = (255, int(220 * (1 - level)), int(220 * (1 - level)))
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[row][column] = colour
    raw = b"".join(b"\x00" + bytes(sum(pixels[height - 1 - row], ())) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--png", help="picture of the overflow")
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--full", action="store_true", help="also count the edges filled exactly to capacity by region")
    args = parser.parse_args()

    boxes = read_report(args.report)
    die, macros = read_layout(args.def_file)
    regions = defaultdict(int)
    for direction, overflow, x0, y0, x1, y1 in boxes:
        regions[region_of((x0 + x1) / 2, (y0 + y1) / 2, die, macros, args.halo)] += overflow
    total = sum(regions.values())
    print(f"congestion_map: {len(boxes)} gcells over capacity, {total} tracks in all")
    for name, value in sorted(regions.items(), key=lambda item: -item[1])[:15]:
        print(f"{value:8d} {100.0 * value / max(total, 1):5.1f}%  {name}")
    if args.full:
        full = defaultdict(int)
        for x0, y0, x1, y1 in read_full_edges(args.report):
            full[region_of((x0 + x1) / 2, (y0 + y1) / 2, die, macros, args.halo)] += 1
        print(f"congestion_map: {sum(full.values())} gcell edges filled to capacity")
        for name, value in sorted(full.items(), key=lambda item: -item[1]):
            print(f"{value:8d}  {name}")
    if args.png:
        write_png(args.png, boxes, die, macros, 3.45)
        print(f"congestion_map: picture in {args.png}")


if __name__ == "__main__":
    sys.exit(main())
