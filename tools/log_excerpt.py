#!/usr/bin/env python3
"""Log excerpts of the synthesis, router and equivalence runs."""

import argparse
import re
import sys
from collections import Counter


def synth_area(cells_report, out):
    # Count standard cells and their area from gatesyn's report_cell_usage
    cells = 0
    area = 0.0
    macros = 0
    macro_area = 0.0
    for line in open(cells_report):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, total, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name.startswith("sky130_sram_"):
            macros += count
            macro_area += total
        elif name.startswith("sky130_fd_sc_hd__"):
            cells += count
            area += total
    with open(out, "w") as handle:
        handle.write("# Synthesized netlist before scan, from gatesyn's cell report\n")
        handle.write(f"cells {cells}\n")
        handle.write(f"cell_area_um2 {area:.1f}\n")
        handle.write(f"macros {macros}\n")
        handle.write(f"macro_area_um2 {macro_area:.1f}\n")
    print(f"synthesis: {cells} cells, {area:.0f} um2, {macros} macros")


def synth_log(log, fail_on):
    # Show the run's closing notes and count its warnings by code
    codes = Counter()
    for line in open(log, errors="replace"):
        match = re.match(r"(Warning|ERROR): \[([A-Z]+-\d+)\]", line)
        if match:
            codes[match.group(2)] += 1
        if re.match(r"(Note|ERROR): \[(FLOW-04\d|FLOW-001|PROOF-001)\]", line) or line.startswith("ERROR"):
            print(line.rstrip())
    if codes:
        print("warnings: " + ", ".join(f"{code} x{count}" for code, count in sorted(codes.items())))
    return refuse(codes, fail_on)


def pnr_log(log, fail_on):
    # Show errors, step times and warnings by code
    codes = Counter()
    for line in open(log, errors="replace"):
        match = re.match(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if match:
            codes[match.group(2)] += 1
        if line.startswith("[ERROR") or line.startswith("Error:") or "LPN-0001" in line:
            print(line.rstrip())
    if codes:
        print("messages: " + ", ".join(f"{code} x{count}" for code, count in sorted(codes.items())))
    return refuse(codes, fail_on)


def refuse(codes, fail_on):
    # Fail where a message shows a constraint that matched nothing or was dropped
    found = [code for code in fail_on if codes.get(code)]
    for code in found:
        print(f"log_excerpt: {code} appears {codes[code]} times, which the flow does not accept")
    return 1 if found else 0


def groute_log(log):
    # Show the router's closing table of use and overflow by layer
    lines = open(log, errors="replace").read().splitlines()
    start = None
    for number, line in enumerate(lines):
        if "Final congestion report" in line or re.match(r"\s*Layer\s+Resource\s+Demand", line):
            start = number
    if start is None:
        print("no congestion table found")
        return
    for line in lines[start:start + 16]:
        print(line)
    for line in lines:
        if re.search(r"GRT-(0096|0018|0019|0115|0116)|[Oo]verflow", line):
            print(line)


def equiv_log(log):
    # Show the verdict lines
    for line in open(log, errors="replace"):
        if re.search(r"\b(EQUIVALENT|NOT EQUIVALENT|NO ANSWER|equivalent|refused|pass|fail)\b", line):
            print(line.rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["synth-area", "synth", "pnr", "groute", "equiv"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--fail-on", default="", help="message codes that fail the run, parted by commas")
    args = parser.parse_args()
    if args.kind == "synth-area":
        synth_area(*args.files)
        return 0
    fail_on = [code for code in args.fail_on.split(",") if code]
    if args.kind == "synth":
        return synth_log(args.files[0], fail_on)
    elif args.kind == "pnr":
        return pnr_log(args.files[0], fail_on)
    elif args.kind == "groute":
        groute_log(args.files[0])
    else:
        equiv_log(args.files[0])


if __name__ == "__main__":
    sys.exit(main())
