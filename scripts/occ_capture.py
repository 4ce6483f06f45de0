#!/usr/bin/env python3
"""Clock controller capture check of a gate-level netlist."""

import argparse
import csv
import os
import re
import shlex
import sys
import time

import gate_netlist
import gate_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HARNESS = [os.path.join(ROOT, "tests", "occ", name) for name in ("kcal_occ_monitor.sv", "kcal_occ_tb.sv")]
CONTROLLERS = {"smp": ("u_occ_smp", "clk_smp"), "core": ("u_occ_core", "clk_core")}

# Pulse widths, in ns, may differ from the half period by the tolerance, and
# the capture pulses of one root from each other by the spread. With the
# layout's delays the root mux rises faster than it falls, so every pulse
# widens by about the same amount, while a runt would stand out from the
# others.
TOLERANCE = 0.005
TIMED_TOLERANCE = 0.5
SPREAD = 0.005

# The first flop of each scan_en synchronizer samples an asynchronous input,
# so its timing checks are expected to fire
SYNCHRONIZER_INPUT = re.compile(r"\.u_occ_(smp|core)\.u_scan_en_sync\.stage1\b")


def reference(net):
    # A hierarchical name for a net of the netlist, escaped where needed
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def root_net(netlist, instance, clock):
    # Check the gate and mux cells of one controller and name its root net
    gate = f"{instance}.u_gate.u_cell"
    mux = f"{instance}.u_root_mux.u_cell"
    for name in (gate, mux):
        if name not in netlist.cells:
            raise gate_sim.CheckError(f"no cell {name} in the netlist")
    gate_cell, gate_pins = netlist.cells[gate]
    mux_cell, mux_pins = netlist.cells[mux]
    if "__sdlclkp" not in gate_cell or "__mux2_" not in mux_cell:
        raise gate_sim.CheckError(f"{instance} holds {gate_cell} and {mux_cell}, not a clock gate and a mux")
    if netlist.source_of(gate_pins.get("CLK", "")) != (("port", clock), 0):
        raise gate_sim.CheckError(f"{gate} is not clocked by {clock}")
    if netlist.source_of(mux_pins.get("A0", "")) != ((gate, "GCLK"), 0):
        raise gate_sim.CheckError(f"{mux} does not take the gated clock on A0")
    if netlist.source_of(mux_pins.get("A1", "")) != (("port", "tck"), 0):
        raise gate_sim.CheckError(f"{mux} does not take tck on A1")
    if not mux_pins.get("X"):
        raise gate_sim.CheckError(f"{mux} drives nothing")
    return mux_pins["X"]


def timing_violations(path):
    # Read the simulator's table of timing check violations on the controllers
    if not os.path.isfile(path):
        raise gate_sim.CheckError(f"no timing check table {path}")
    expected = []
    faults = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance = row.get("instance", "")
            if not re.search(r"\.u_occ_(smp|core)\.", instance):
                continue
            line = f"{row.get('check', '?')} at {instance} ({row.get('t', '?')} ps)"
            (expected if SYNCHRONIZER_INPUT.search(instance) else faults).append(line)
    return expected, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--cells", action="append", required=True, help="kit cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--sim-build", default=os.environ.get("SIM_VERILATE", ""),
                        help="simulator build command, with {top} and {folder}")
    parser.add_argument("--sim-options", default=os.environ.get("SIM_VERILATE_OPTIONS", ""),
                        help="options of the built simulation")
    parser.add_argument("--sdf", help="run with these delays of the layout instead of none")
    parser.add_argument("--sim-timed", default=os.environ.get("SIM_SDF_RUN", ""),
                        help="timed simulator command, with {top}, {scope}, {sdf} and {checks}")
    parser.add_argument("--sim-annotated", default=os.environ.get("SIM_SDF_APPLIED", ""),
                        help="pattern of the simulator's note that every SDF entry was applied")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    failures = []
    os.makedirs(args.build, exist_ok=True)
    try:
        inputs = [args.netlist, *args.lef, *args.cells, *args.sram_model]
        tolerance = TOLERANCE
        if args.sdf:
            if not args.sim_timed or not args.sim_annotated:
                raise gate_sim.CheckError("no timed simulator command or annotation pattern given")
            inputs.append(args.sdf)
            tolerance = TIMED_TOLERANCE
        for path in inputs:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing input {path}")

        # find the root clock net of each controller
        print(f"capture: reading {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        netlist.index(gate_netlist.read_lef_pins(args.lef))
        probes = os.path.join(args.build, "occ_probes.svh")
        with open(probes, "w") as handle:
            handle.write("// Root clock nets and pulse tolerance, written by scripts/occ_capture.py\n")
            for domain, (instance, clock) in CONTROLLERS.items():
                net = root_net(netlist, instance, clock)
                print(f"capture: {instance} drives root net {net}")
                handle.write(f"`define OCC_{domain.upper()}_ROOT {reference(net)}\n")
            handle.write(f"`define OCC_TOLERANCE {tolerance}\n")
        sources = [*args.cells, *args.sram_model, args.netlist, *HARNESS]
        log_path = os.path.join(args.build, "capture.log")

        if args.sdf:
            # enter and leave capture with the layout's delays, in four states from an unknown start
            print(f"capture: delays from {args.sdf}, pulse tolerance {tolerance} ns")
            checks = os.path.join(args.build, "timing_checks.tsv")
            if os.path.isfile(checks):
                os.remove(checks)
            words = [word.format(top="kcal_occ_tb", scope="kcal_occ_tb.dut", sdf=args.sdf, checks=checks)
                     for word in shlex.split(args.sim_timed)]
            command = words + [f"-I{args.build}", *sources]
            status, run_seconds = gate_sim.run_command(command, log_path, args.timeout)
            text = open(log_path).read()
            if not re.search(args.sim_annotated, text, re.M):
                failures.append(f"the delays of {args.sdf} were not all applied, see {log_path}")
            expected, faults = timing_violations(checks)
            print(f"timing checks: {len(expected)} violations at the scan_en synchronizer inputs, "
                  f"{len(faults)} elsewhere in the controllers")
            for fault in faults[:10]:
                failures.append(f"timing check {fault}")
        else:
            # build the netlist with the kit's cell models
            binary, build_seconds = gate_sim.build(args.sim_build, "kcal_occ_tb", sources + [probes], args.build,
                                                   args.timeout, options=[*gate_sim.KIT_DEFINES, f"-I{args.build}"])

            # enter and leave capture at every phase
            status, text, run_seconds = gate_sim.simulate(binary, args.sim_options, [], log_path, args.timeout)

        # check the pulses at each root
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "capture", "levels")):
                print(line)
        for domain in ("clk_smp", "clk_core"):
            match = re.search(rf"^PASS {domain} root: (\d+) captures, (\d+) pulses, widths ([\d.]+) to ([\d.]+) ns",
                              text, re.M)
            if not match or int(match.group(1)) == 0 or int(match.group(2)) != 2 * int(match.group(1)):
                failures.append(f"{domain} root did not give exactly two full pulses in every capture")
            elif float(match.group(4)) - float(match.group(3)) > SPREAD:
                failures.append(f"{domain} root capture pulses range from {match.group(3)} to {match.group(4)} ns")
        if status != 0 or "capture done: 0 faults" not in text:
            failures.append(f"simulation ended with status {status} and faults, see {log_path}")
        if args.sdf:
            print(f"time: compile and capture {run_seconds:.1f} s")
        else:
            print(f"time: build {build_seconds:.0f} s, capture {run_seconds:.1f} s")
    except (gate_sim.CheckError, ValueError, OSError) as error:
        failures.append(str(error))

    total = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"clock controllers: {verdict} in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
