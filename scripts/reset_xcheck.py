#!/usr/bin/env python3
"""Four-state reset check of the RTL."""

import argparse
import json
import os
import re
import shlex
import sys
import time

import gate_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HARNESS = os.path.join(ROOT, "tests", "reset", "kcal_reset_tb.sv")
OUTPUTS = ["map_rd_valid", "map_rd_data", "map_swap", "map_bank", "map_ready",
           "ahb_hreadyout", "ahb_hrdata", "ahb_hresp", "ahb_irq", "scan_out"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="file list of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--cells", action="append", required=True, help="kit cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--sim-run", default=os.environ.get("SIM_RUN", ""),
                        help="simulator command that takes the top module and then the files")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    failures = []
    os.makedirs(args.build, exist_ok=True)
    try:
        if not args.sim_run:
            raise gate_sim.CheckError("no simulator command given (SIM_RUN)")

        # take the RTL from the design file, with any file swapped
        design = json.load(open(args.design))
        files = [os.path.join(ROOT, path) for path in design["files"]]
        for swap in args.replace:
            original, other = swap.split("=", 1)
            original = os.path.join(ROOT, original)
            if original not in files:
                raise gate_sim.CheckError(f"{original} is not an RTL file of the design")
            files[files.index(original)] = other
            print(f"reset: {os.path.relpath(original, ROOT)} replaced by {other}")
        sources = [*args.cells, *files, *args.sram_model, HARNESS]
        for path in sources:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing source {path}")

        # Run the testbench from an unknown start. The kit's models need
        # their functional view without delays.
        command = shlex.split(args.sim_run) + ["kcal_reset_tb", "-DFUNCTIONAL", "-DUNIT_DELAY=", *sources]
        log_path = os.path.join(args.build, "reset.log")
        print(f"reset: {len(files)} RTL files with {design['top']} in four states")
        status, seconds = gate_sim.run_command(command, log_path, args.timeout)
        text = open(log_path).read()
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "reset")):
                print(line)
        for name in OUTPUTS:
            if not re.search(rf"^PASS {name} known in all \d+ samples", text, re.M):
                failures.append(f"{name} is not known throughout the run")
        if status != 0 or not re.search(rf"^reset done: .* 0 of {len(OUTPUTS)} outputs unknown", text, re.M):
            failures.append(f"simulation ended with status {status}, see {log_path}")
        print(f"time: simulation {seconds:.1f} s")
    except (gate_sim.CheckError, ValueError, OSError, KeyError) as error:
        failures.append(str(error))

    total = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"four-state reset: {verdict} in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
