#!/usr/bin/env python3
"""Clock controller capture check of a gate-level netlist."""

import argparse
import os
import re
import sys
import time

import gate_netlist
import gate_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HARNESS = [os.path.join(ROOT, "tests", "occ", name) for name in ("kcal_occ_monitor.sv", "kcal_occ_tb.sv")]
CLOCK_GATE = os.path.join(ROOT, "tests", "cells", "sky130_clock_gate.v")
CONTROLLERS = {"smp": ("u_occ_smp", "clk_smp"), "core": ("u_occ_core", "clk_core")}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--liberty", required=True, help="Liberty for the cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    failures = []
    os.makedirs(args.build, exist_ok=True)
    try:
        for path in [args.netlist, *args.lef, *args.sram_model]:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing input {path}")

        # find the root clock net of each controller
        print(f"capture: reading {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        netlist.index(gate_netlist.read_lef_pins(args.lef))
        probes = os.path.join(args.build, "occ_probes.svh")
        with open(probes, "w") as handle:
            handle.write("// Root clock nets, written by scripts/occ_capture.py\n")
            for domain, (instance, clock) in CONTROLLERS.items():
                net = root_net(netlist, instance, clock)
                print(f"capture: {instance} drives root net {net}")
                handle.write(f"`define OCC_{domain.upper()}_ROOT {reference(net)}\n")

        # build the netlist with the kit's cells from Liberty
        models = gate_sim.cell_models(args.yosys, args.liberty, args.build)
        sources = [models, CLOCK_GATE, *args.sram_model, args.netlist, *HARNESS]
        binary, build_seconds = gate_sim.build(args.verilator, "kcal_occ_tb", sources + [probes],
                                               args.build, args.timeout, options=[f"-I{args.build}"])

        # enter and leave capture at every phase
        status, text, run_seconds = gate_sim.simulate(binary, [], os.path.join(args.build, "capture.log"),
                                                      args.timeout)
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "capture", "levels")):
                print(line)
        for domain in ("clk_smp", "clk_core"):
            match = re.search(rf"^PASS {domain} root: (\d+) captures, (\d+) pulses", text, re.M)
            if not match or int(match.group(1)) == 0 or int(match.group(2)) != 2 * int(match.group(1)):
                failures.append(f"{domain} root did not give exactly two full pulses in every capture")
        if status != 0 or "capture done: 0 faults" not in text:
            failures.append(f"simulation ended with status {status} and faults, see {args.build}/capture.log")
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
