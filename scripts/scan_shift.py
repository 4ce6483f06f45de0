#!/usr/bin/env python3
"""Scan shift check of a gate-level netlist."""

import argparse
import os
import re
import sys
import time

import gate_netlist
import gate_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HARNESS = os.path.join(ROOT, "tests", "scan", "kcal_scan_tb.sv")

SCAN_FLOP = re.compile(r"__sdf\w*_\d+$")


def output_gate(netlist, index):
    # Find the gate that scan_en opens for scan_out[index], and its data net
    driver, parity = netlist.source_of(f"scan_out[{index}]")
    if driver is None or driver[0] == "port" or parity:
        raise gate_sim.CheckError(f"scan_out[{index}] is not driven by a gate")
    gate = driver[0]
    cell, pins = netlist.cells[gate]
    if "__and2_" not in cell:
        raise gate_sim.CheckError(f"scan_out[{index}] is driven by {cell} {gate}, not by an AND gate")
    data_pin = None
    for pin in ("A", "B"):
        source, inverted = netlist.source_of(pins.get(pin, ""))
        if source == ("port", "scan_en") and not inverted:
            data_pin = "B" if pin == "A" else "A"
    if data_pin is None:
        raise gate_sim.CheckError(f"scan_out[{index}] gate {gate} is not opened by scan_en")
    return gate, data_pin


def trace_chain(netlist, index):
    # Follow scan_in[index] from scan data input to scan data input
    gate, data_pin = output_gate(netlist, index)
    net = f"scan_in[{index}]"
    flops = []
    parity = 0
    visited = set()
    while True:
        loads = netlist.fan_out(net)
        scan_inputs = [(inst, inverted) for inst, pin, inverted in loads
                       if pin == "SCD" and SCAN_FLOP.search(netlist.cells[inst][0])]
        ends = [inverted for inst, pin, inverted in loads if inst == gate and pin == data_pin]
        where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
        if len(scan_inputs) > 1:
            names = ", ".join(inst for inst, _ in scan_inputs[:3])
            return flops, f"branches {where} into {len(scan_inputs)} scan inputs ({names})"
        if scan_inputs and ends:
            return flops, f"reaches both a scan input and scan_out {where}"
        if ends:
            parity ^= ends[0]
            if parity:
                return flops, "inverts the pattern"
            return flops, None
        if not scan_inputs:
            return flops, f"stops {where}: no scan input and no scan_out gate follows"
        inst, inverted = scan_inputs[0]
        if inst in visited:
            return flops, f"loops back to {inst}"
        visited.add(inst)
        parity ^= inverted
        flops.append(inst)
        net = netlist.cells[inst][1].get("Q", "")


def read_report(path):
    chains = {}
    pattern = re.compile(r"chain (\d+) domain (\S+) flops (\d+) first (\S+) last (\S+)")
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            index, domain, count, first, last = match.groups()
            chains[int(index)] = {
                "domain": domain,
                "flops": int(count),
                "first": first.replace("\\", ""),
                "last": last.replace("\\", ""),
            }
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--cells", action="append", required=True, help="kit cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--sim-build", default=os.environ.get("SIM_VERILATE", ""),
                        help="simulator build command, with {top} and {folder}")
    parser.add_argument("--sim-options", default=os.environ.get("SIM_VERILATE_OPTIONS", ""),
                        help="options of the built simulation")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--spare-prefix", help="name prefix of the spare flops, counted on each chain")
    args = parser.parse_args()

    start = time.time()
    failures = []
    os.makedirs(args.build, exist_ok=True)
    try:
        for path in [args.netlist, args.chains, *args.lef, *args.cells, *args.sram_model]:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing input {path}")

        # read the netlist and trace every chain
        print(f"scan shift: reading {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        netlist.index(gate_netlist.read_lef_pins(args.lef))
        count = len([port for port in netlist.ports if port.startswith("scan_in[")])
        if count == 0 or count != len([port for port in netlist.ports if port.startswith("scan_out[")]):
            raise gate_sim.CheckError("the netlist has no matching scan_in and scan_out ports")
        report = read_report(args.chains)
        if sorted(report) != list(range(count)):
            failures.append(f"report lists chains {sorted(report)}, the netlist has {count}")

        lengths = []
        spares = 0
        print(f"{'chain':>5} {'traced':>7} {'report':>7} {'spares':>7}  first / last flop")
        for index in range(count):
            flops, fault = trace_chain(netlist, index)
            listed = report.get(index)
            if fault:
                failures.append(f"chain {index} {fault}")
            elif listed is None:
                failures.append(f"chain {index} is not in the report")
            else:
                if listed["flops"] != len(flops):
                    failures.append(f"chain {index}: {len(flops)} flops traced, {listed['flops']} reported")
                if flops and (listed["first"] != flops[0] or listed["last"] != flops[-1]):
                    failures.append(f"chain {index}: ends {flops[0]} / {flops[-1]} differ from the report")
            ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
            on_chain = len([flop for flop in flops if args.spare_prefix and flop.startswith(args.spare_prefix + "_")])
            spares += on_chain
            print(f"{index:>5} {len(flops):>7} {listed['flops'] if listed else '-':>7} "
                  f"{on_chain if args.spare_prefix else '-':>7}  {ends}")

            # A broken chain is still shifted at its reported length, so
            # that the simulation shows the break too
            lengths.append(len(flops) if not fault else (listed["flops"] if listed else 0))

        if args.spare_prefix:
            print(f"scan shift: {spares} spare flops on the traced chains")

        # build the netlist with the kit's cell models
        sources = [*args.cells, *args.sram_model, args.netlist, HARNESS]
        binary, build_seconds = gate_sim.build(args.sim_build, "kcal_scan_tb", sources, args.build,
                                               args.timeout, options=gate_sim.KIT_DEFINES)

        # shift the patterns
        plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
        print(f"shift: {' '.join(plusargs)}")
        status, text, run_seconds = gate_sim.simulate(binary, args.sim_options, plusargs,
                                                      os.path.join(args.build, "shift.log"), args.timeout)
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "shift")):
                print(line)
        passed = set(int(n) for n in re.findall(r"^PASS chain (\d+):", text, re.M))
        for index in range(count):
            if index not in passed:
                failures.append(f"chain {index} did not deliver the pattern intact")
        if status != 0 or f"shift done: 0 of {count} chains failed" not in text:
            failures.append(f"simulation ended with status {status}, see {args.build}/shift.log")
        print(f"time: build {build_seconds:.0f} s, shift {run_seconds:.1f} s")
    except (gate_sim.CheckError, ValueError, OSError) as error:
        failures.append(str(error))

    total = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift: {verdict} in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
