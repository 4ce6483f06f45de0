#!/usr/bin/env python3
"""Picture of where an ECO added and removed cells."""

import argparse
import re
import struct
import sys
import zlib

from congestion_map import read_layout

COMPONENT = re.compile(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def components(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and "__fill_" not in match.group(2):
                found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                           int(match.group(4)) / 1000)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_layout(args.final)
    before = components(args.start)
    after = components(args.final)
    added = {name: value for name, value in after.items() if name not in before}
    removed = {name: value for name, value in before.items() if name not in after}
    if not added and not removed:
        sys.exit("eco_map: the two layouts hold the same cells")
    flops = {name for name, (master, _, _) in added.items() if "__sdf" in master}
    print(f"eco_map: {len(added)} cells added ({len(flops)} flops), {len(removed)} removed")

    # white die, grey macros, removed cells blue, added cells red, new flops green
    scale = args.scale
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for _, x0, y0, x1, y1 in macros:
        for row in range(int(y0 / scale), min(height, int(y1 / scale))):
            for column in range(int(x0 / scale), min(width, int(x1 / scale))):
                pixels[row][column] = (200, 200, 200)

    def dot(x, y, colour, size):
        for row in range(int(y / scale) - size, int(y / scale) + size + 1):
            for column in range(int(x / scale) - size, int(x / scale) + size + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[row][column] = colour

    for _, x, y in removed.values():
        dot(x, y, (40, 70, 220), 2)
    for name, (_, x, y) in added.items():
        if name not in flops:
            dot(x, y, (220, 30, 30), 2)
    for name in flops:
        _, x, y = added[name]
        dot(x, y, (20, 160, 40), 5)

    write_png(args.png, pixels)
    print(f"eco_map: picture in {args.png}")


def write_png(path, pixels):
    # Rows of RGB tuples, the first row at the bottom of the picture
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(sum(pixels[height - 1 - row], ())) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
