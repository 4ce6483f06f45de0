#!/usr/bin/env python3
"""Design description of a patched copy of the RTL and bench."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("output", help="design.json to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # point the RTL and bench files into the patched copy
    def moved(name):
        if name.split("/")[0] in ("rtl", "tb"):
            path = os.path.join(args.source, name)
            if not os.path.exists(path):
                sys.exit(f"eco_design: {path} is missing")
            return path
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.output} names {len(design['files'])} RTL files under {args.source}")


if __name__ == "__main__":
    main()
