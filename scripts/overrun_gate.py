#!/usr/bin/env python3
"""Overrun run of the testbench on a gate-level netlist, with IRQ_STATUS checked at the register."""

import argparse
import os
import re
import sys
import time

import gate_netlist
import gate_sim

BENCH_FILES = ("kcal_ahb_check.sv", "kcal_map_check.sv", "kcal_tb.sv")
CHECK_FILE = "kcal_irq_check.sv"
GATE_BIND = "kcal_irq_gate_bind.sv"
RTL_BIND = re.compile(r"^bind\s+kcal_regs\s+kcal_irq_check\b[^;]*;[ \t]*\n?", re.M)
ESCAPED = re.compile(r"\\(\S+) ")
FLOP = re.compile(r"__s?df\w*_\d+$")
SUMMARY = re.compile(r"IRQ_STATUS bit 2: (\d+) overrun cycles, (\d+) of them with a write of one to the bit")


def gate_check(bench, build):
    # Take the check module without its bind into the RTL's kcal_regs
    text = open(os.path.join(bench, CHECK_FILE)).read()
    binds = RTL_BIND.findall(text)
    if len(binds) != 1:
        raise gate_sim.CheckError(f"{bench}/{CHECK_FILE} holds {len(binds)} binds into kcal_regs, not one")
    path = os.path.join(build, CHECK_FILE)
    with open(path, "w") as handle:
        handle.write(RTL_BIND.sub("", text))
    return path


def bound_registers(netlist, bind_path):
    # Every net that the gate-level bind reads must be the output of a flop
    registers = {}
    for net in sorted(set(ESCAPED.findall(open(bind_path).read()))):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise gate_sim.CheckError(f"{net} of {os.path.basename(bind_path)} is not driven in the netlist")
        cell = netlist.cells[driver[0]][0]
        if driver[1] != "Q" or not FLOP.search(cell):
            raise gate_sim.CheckError(f"{net} is driven by {cell} {driver[0]}/{driver[1]}, not by a flop")
        registers[net] = (driver[0], cell)
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bench", required=True, help="folder of the testbench and its checks")
    parser.add_argument("--package", required=True, help="the design's package, which the checks import")
    parser.add_argument("--cases", required=True, help="folder of the test cases")
    parser.add_argument("--test", default="overrun")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--cells", action="append", required=True, help="kit cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--sim-build", default=os.environ.get("SIM_VERILATE", ""),
                        help="simulator build command, with {top} and {folder}")
    parser.add_argument("--sim-options", default=os.environ.get("SIM_VERILATE_OPTIONS", ""),
                        help="options of the built simulation")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    start = time.time()
    failures = []
    os.makedirs(args.build, exist_ok=True)
    try:
        bench_files = [os.path.join(args.bench, name) for name in (*BENCH_FILES, CHECK_FILE, GATE_BIND)]
        for path in [args.netlist, args.package, *args.lef, *args.cells, *args.sram_model, *bench_files]:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing input {path}")
        if not os.path.isdir(os.path.join(args.cases, args.test)):
            raise gate_sim.CheckError(f"no case {args.test} in {args.cases}")

        # find the registers that the check reads
        print(f"overrun: reading {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        netlist.index(gate_netlist.read_lef_pins(args.lef))
        bind_path = os.path.join(args.bench, GATE_BIND)
        registers = bound_registers(netlist, bind_path)
        status_bit = "u_ahb.u_regs.irq_status[2]"
        if status_bit not in registers:
            raise gate_sim.CheckError(f"{GATE_BIND} does not read {status_bit}")
        print(f"overrun: {len(registers)} register outputs bound, IRQ_STATUS bit 2 is "
              f"{registers[status_bit][0]} ({registers[status_bit][1]})")

        # build the netlist with the bench and the check
        check_path = gate_check(args.bench, args.build)
        sources = [args.package, *args.cells, *args.sram_model, args.netlist,
                   *bench_files[:len(BENCH_FILES)], check_path, bind_path]
        binary, build_seconds = gate_sim.build(args.sim_build, "kcal_tb", sources, args.build, args.timeout,
                                               options=[*gate_sim.KIT_DEFINES, f"-I{args.bench}"])

        # run the case
        print(f"overrun: +test={args.test} from {args.cases}")
        log_path = os.path.join(args.build, f"{args.test}.log")
        status, text, run_seconds = gate_sim.simulate(binary, args.sim_options,
                                                      [f"+test={args.test}", f"+cases={args.cases}"],
                                                      log_path, args.timeout)
        for line in text.splitlines():
            if re.search(r"FAIL|%Error|Assertion|IRQ_STATUS bit 2:|BENCH|overruns by", line):
                print(line)
        match = SUMMARY.search(text)
        if not match:
            failures.append(f"no IRQ_STATUS summary from the check, see {log_path}")
        elif int(match.group(1)) == 0 or int(match.group(2)) == 0:
            failures.append(f"the run met {match.group(1)} overrun cycles and {match.group(2)} clears in one")
        if re.search(r"%Error|Assertion failed", text):
            failures.append(f"the check at the register failed, see {log_path}")
        if status != 0 or not re.search(r"^BENCH PASS", text, re.M):
            failures.append(f"the bench ended with status {status} and no BENCH PASS, see {log_path}")
        print(f"time: build {build_seconds:.0f} s, run {run_seconds:.1f} s")
    except (gate_sim.CheckError, ValueError, OSError) as error:
        failures.append(str(error))

    total = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"gate-level overrun: {verdict} in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
