#!/usr/bin/env python3
"""RTL file list of the design."""

import argparse
import glob
import json
import os
import sys


def design_files(root):
    path = os.path.join(root, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            return json.load(handle)["files"]
    # Without a design description, take the package first and the rest by name
    files = sorted(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, "rtl", "*.sv")))
    package = os.path.join("rtl", "kcal_pkg.sv")
    return [package] + [name for name in files if name != package]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--missing", action="store_true", help="print only the files that are not there yet")
    args = parser.parse_args()

    files = design_files(args.root)
    missing = [name for name in files if not os.path.exists(os.path.join(args.root, name))]
    if args.missing:
        print(" ".join(missing))
        return
    if missing:
        sys.exit("design_files: missing " + " ".join(missing))
    print(" ".join(files))


if __name__ == "__main__":
    main()
