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

# The layout splits a large clock gate into copies named <gate>_partN
GATE_COPY = re.compile(r"_part\d+$")
FLOP_OUTPUTS = {"Q", "Q_N"}
ENABLES = (1, 0)


def reference(net):
    # A hierarchical name for a net of the netlist, escaped where needed
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def pin_reference(instance, pin):
    # A hierarchical name for one pin of a cell instance
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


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


def clock_pins(netlist, outputs, net):
    # Flop and SRAM clock pins behind a net, through buffers and inverters,
    # each with its inversion and the cells passed on the way
    found = []
    seen = set()
    pending = [(net, 0, ())]
    while pending:
        net, parity, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[instance]
            output, inverts = gate_netlist.passes_through(cell)
            if output and pin == "A":
                if pins.get(output):
                    pending.append((pins[output], parity ^ inverts, path + (instance,)))
            elif (pin == "CLK" and outputs.get(cell, set()) & FLOP_OUTPUTS) or re.fullmatch(r"clk\d", pin):
                found.append((instance, pin, parity, path))
    return found


def gated_flop(netlist, outputs, root_mux):
    # Pick the functional gate on one root with the most clock pins behind
    # its copies, and the pin behind the longest chain of cells. A gate whose
    # clock does not come from the root mux, the controller's own included,
    # is passed over.
    banks = {}
    for name, (cell, pins) in netlist.cells.items():
        if "__sdlclkp" not in cell:
            continue
        if netlist.source_of(pins.get("CLK", "")) != ((root_mux, "X"), 0):
            continue
        loads = [load for load in clock_pins(netlist, outputs, pins.get("GCLK", "")) if load[2] == 0]
        banks.setdefault(GATE_COPY.sub("", name), []).append((name, loads))
    if not banks:
        return None
    gate = min(banks, key=lambda bank: (-sum(len(loads) for _, loads in banks[bank]), bank))
    choices = [(copy, *load) for copy, loads in banks[gate] for load in loads]
    if not choices:
        raise gate_sim.CheckError(f"no flop or SRAM clock pin behind {gate}")
    copy, instance, pin, _, path = min(choices, key=lambda choice: (-len(choice[4]), choice[1], choice[2]))
    total = len(choices)
    enable = netlist.cells[copy][1].get("GATE", "")
    driven = enable in netlist.drivers or netlist.ports.get(enable) == "input"
    if not enable or enable.startswith(("1'b", "1'h")) or not driven:
        raise gate_sim.CheckError(f"{copy} has its enable on {enable or 'nothing'}, which cannot be held")
    cells = [netlist.cells[step][0].split("__")[-1] for step in path]
    return {"gate": gate, "copy": copy, "copies": len(banks[gate]), "pins": total, "flop": instance, "pin": pin,
            "cells": cells, "enable": enable, "gates": len(banks)}


def pulse_faults(text, enable):
    # Hold each root to two pulses a capture, and the gated flop to the
    # root's count with the enable at 1 and to none at 0
    faults = []
    for domain in ("clk_smp", "clk_core"):
        root = re.search(rf"^PASS {domain} root: (\d+) captures, (\d+) pulses, widths ([\d.]+) to ([\d.]+) ns, "
                         r"(\d+) shift pulses", text, re.M)
        if not root or int(root.group(1)) == 0 or int(root.group(2)) != 2 * int(root.group(1)):
            faults.append(f"{domain} root did not give exactly two full pulses in every capture")
            continue
        if float(root.group(4)) - float(root.group(3)) > SPREAD:
            faults.append(f"{domain} root capture pulses range from {root.group(3)} to {root.group(4)} ns")
        captures = int(root.group(1))
        shift_pulses = int(root.group(5))

        name = f"{domain} gated flop with the enable at {enable}"
        flop = re.search(rf"^(PASS|FAIL) {domain} gated flop: (\d+) captures, (\d+) pulses, widths ([\d.]+) to "
                         rf"([\d.]+) ns, (\d+) shift pulses, enable {enable}$", text, re.M)
        belong = (2 if enable else 0) * captures
        if not flop:
            faults.append(f"{name} was not reported")
        elif int(flop.group(2)) != captures or int(flop.group(3)) != belong:
            faults.append(f"{name} saw {flop.group(3)} pulses in {flop.group(2)} captures, where {belong} belong")
        elif int(flop.group(6)) != shift_pulses:
            faults.append(f"{name} saw {flop.group(6)} shift pulses, the root {shift_pulses}")
        elif enable and float(flop.group(5)) - float(flop.group(4)) > SPREAD:
            faults.append(f"{name} capture pulses range from {flop.group(4)} to {flop.group(5)} ns")
        elif flop.group(1) != "PASS":
            faults.append(f"{name} saw a pulse out of tolerance")
    return faults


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
        outputs = gate_netlist.read_lef_pins(args.lef)
        netlist.index(outputs)
        probes = os.path.join(args.build, "occ_probes.svh")
        with open(probes, "w") as handle:
            handle.write("// Clock nets, held enables and pulse tolerance, written by scripts/occ_capture.py\n")
            for domain, (instance, clock) in CONTROLLERS.items():
                net = root_net(netlist, instance, clock)
                print(f"capture: {instance} drives root net {net}")
                handle.write(f"`define OCC_{domain.upper()}_ROOT {reference(net)}\n")

                # find a gated bank on this root and a flop behind its gate
                bank = gated_flop(netlist, outputs, f"{instance}.u_root_mux.u_cell")
                if bank is None:
                    raise gate_sim.CheckError(f"no functional clock gate on the {clock} root")
                print(f"capture: {clock} has {bank['gates']} functional gates, {bank['gate']} with "
                      f"{bank['pins']} clock pins behind {bank['copies']} "
                      f"{'copy' if bank['copies'] == 1 else 'copies'} is checked")
                route = ", ".join(bank["cells"]) if bank["cells"] else "no buffer"
                print(f"capture: {bank['copy']} clocks {bank['flop']} pin {bank['pin']} through {route}")
                print(f"capture: the enable of {bank['copy']} is held by a force on its net {bank['enable']}, "
                      "not loaded through scan")
                handle.write(f"`define OCC_{domain.upper()}_GATED_CLOCK {pin_reference(bank['flop'], bank['pin'])}\n")
                handle.write(f"`define OCC_{domain.upper()}_GATE_ENABLE {reference(bank['enable'])}\n")
            handle.write(f"`define OCC_TOLERANCE {tolerance}\n")
        sources = [*args.cells, *args.sram_model, args.netlist, *HARNESS]

        if not args.sdf:
            # build the netlist with the kit's cell models
            binary, build_seconds = gate_sim.build(args.sim_build, "kcal_occ_tb", sources + [probes], args.build,
                                                   args.timeout, options=[*gate_sim.KIT_DEFINES, f"-I{args.build}"])
            print(f"time: build {build_seconds:.0f} s")
        else:
            print(f"capture: delays from {args.sdf}, pulse tolerance {tolerance} ns")

        for enable in ENABLES:
            print(f"== captures with both gate enables held at {enable}")
            log_path = os.path.join(args.build, f"capture_enable{enable}.log")
            plusargs = [f"+gate_enable={enable}"]
            if args.sdf:
                # enter and leave capture with the layout's delays, in four states from an unknown start
                checks = os.path.join(args.build, f"timing_checks_enable{enable}.tsv")
                if os.path.isfile(checks):
                    os.remove(checks)
                words = [word.format(top="kcal_occ_tb", scope="kcal_occ_tb.dut", sdf=args.sdf, checks=checks)
                         for word in shlex.split(args.sim_timed)]
                command = words + [f"-I{args.build}", *plusargs, *sources]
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
                # enter and leave capture at every phase
                status, text, run_seconds = gate_sim.simulate(binary, args.sim_options, plusargs, log_path,
                                                              args.timeout)

            # check the pulses at each root and behind each gate
            for line in text.splitlines():
                if line.startswith(("PASS", "FAIL", "capture", "levels")):
                    print(line)
            failures += pulse_faults(text, enable)
            if status != 0 or "capture done: 0 faults" not in text:
                failures.append(f"simulation with the enables at {enable} ended with status {status} and faults, "
                                f"see {log_path}")
            print(f"time: {'compile and capture' if args.sdf else 'capture'} {run_seconds:.1f} s")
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
