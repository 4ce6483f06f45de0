#!/usr/bin/env python3
"""Copy of a netlist with some output ports made inner wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in args.port:
        # Drop the name from the port list and declare it as a wire
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))|\b{re.escape(port)}\s*,\s*", "", header, count=1)
        if not count:
            raise SystemExit(f"strip_ports: {port} is not in the port list")
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
    with open(args.out, "w") as handle:
        handle.write(header + body)
    print(f"strip_ports: {args.out} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
