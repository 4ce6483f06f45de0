#!/usr/bin/env python3
"""Test mode entry and exit check of a gate-level netlist with its delays."""

import argparse
import csv
import os
import re
import shlex
import sys
import time

import gate_netlist
import gate_sim
from occ_capture import CONTROLLERS, SYNCHRONIZER_INPUT, TIMED_TOLERANCE, reference, root_net

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
HARNESS = [os.path.join(ROOT, "tests", "occ", name)
           for name in ("kcal_clock_source.sv", "kcal_root_monitor.sv", "kcal_occ_mode_tb.sv")]
TOP = "kcal_occ_mode_tb"
ROOTS = ("clk_smp root", "clk_core root", "hclk root")
SUMMARY = re.compile(r"^(PASS|FAIL) (clk_smp root|clk_core root|hclk root): (\d+) pulses, (\d+) at the functional "
                     r"half period, (\d+) at the tck half period, (\d+) runts at test_mode edges, (\d+) runts "
                     r"elsewhere, (\d+) unknown", re.M)
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SRAM_PORT_GATE = re.compile(r"\.u_port\d_cg\.")
TABLE_COLUMNS = ("t", "instance", "cell", "check", "short_by")
BENCH_SCOPE = f"{TOP}.dut."

# A violation anywhere in the block within this time, in ns, after a
# test_mode edge counts against the change. The bench resets every domain
# 50 ns after each exit.
EDGE_WINDOW = 50.0
PLACES = ("clock gate", "controller", "block")

# The bench must read the block's own ID after every exit
ID_VALUE = re.compile(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")


def ahb_root_net(netlist):
    # Check the hclk root mux and name its output net
    mux = "u_ahb_root_mux.u_cell"
    if mux not in netlist.cells:
        raise gate_sim.CheckError(f"no cell {mux} in the netlist")
    cell, pins = netlist.cells[mux]
    if "__mux2_" not in cell:
        raise gate_sim.CheckError(f"{mux} is {cell}, not a mux")
    for pin, port in (("A0", "hclk"), ("A1", "tck"), ("S", "test_mode")):
        if netlist.source_of(pins.get(pin, "")) != (("port", port), 0):
            raise gate_sim.CheckError(f"{mux} does not take {port} on {pin}")
    if not pins.get("X"):
        raise gate_sim.CheckError(f"{mux} drives nothing")
    return pins["X"]


def reset_windows(text):
    # Times in which the bench holds every domain in reset: from the start
    # to the first release, and from each later assertion to its release
    events = [(kind, float(at)) for kind, at in re.findall(r"^reset: (assert|release) at ([\d.]+) ns", text, re.M)]
    if not events or events[0][0] != "release":
        raise gate_sim.CheckError("the bench reported no release of the resets after the start")
    windows = []
    start = 0.0
    for kind, at in events:
        if kind == "assert" and start is None:
            start = at
        elif kind == "release" and start is not None:
            windows.append((start, at))
            start = None
        else:
            raise gate_sim.CheckError(f"reset {kind} at {at} ns out of order in the bench's report")
    return windows


def timing_violations(path, edges, gates, resets=()):
    # Sort the violations into the expected ones at the scan_en synchronizer
    # inputs, faults, and the rest, which is only counted. A fault lies at a
    # clock gate, elsewhere in the controllers, or anywhere in the block
    # within the window after a test_mode edge.
    if not os.path.isfile(path):
        raise gate_sim.CheckError(f"no timing check table {path}")
    expected = []
    faults = []
    others = {}
    in_reset = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in TABLE_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise gate_sim.CheckError(f"{path} has no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                time_ns = int(row["t"]) / 1000.0
                short_by = int(row["short_by"])
            except (TypeError, ValueError):
                raise gate_sim.CheckError(f"cannot read line {number} of {path}")
            instance = row["instance"] or ""
            if not instance.startswith(BENCH_SCOPE) or not row["check"]:
                raise gate_sim.CheckError(f"cannot read line {number} of {path}")
            name = instance[len(BENCH_SCOPE):]
            if SYNCHRONIZER_INPUT.search(instance):
                expected.append(name)
                continue
            before = [(kind, at) for kind, at in edges if at <= time_ns]
            after_edge = time_ns - before[-1][1] if before else None
            if (name in gates or CLOCK_GATE.search(row["cell"] or "")) and not name.startswith("u_occ_") \
                    and not SRAM_PORT_GATE.search(name) and any(start <= time_ns <= end for start, end in resets):
                # A register bank's gate takes its domain's reset in its
                # enable, which asserts at once, and clocks only registers
                # held in reset then. An SRAM port's gate is judged in reset
                # too, since the macro keeps its words through a reset.
                in_reset.append(name)
                continue
            if name in gates or CLOCK_GATE.search(row["cell"] or ""):
                place = "clock gate"
            elif re.match(r"u_occ_(smp|core)\.", name):
                place = "controller"
            elif after_edge is not None and after_edge <= EDGE_WINDOW:
                place = "block"
            else:
                key = (name.split(".")[0], row["check"])
                others[key] = others.get(key, 0) + 1
                continue
            where = f", {after_edge:.3f} ns after a test_mode {before[-1][0]}" if before else ""
            # the controllers' own gates are listed first among the gates
            faults.append((PLACES.index(place), 0 if name.startswith("u_occ_") else 1, time_ns,
                           f"{row['check']} at {place} {name} at {time_ns:.3f} ns, short by {short_by} ps{where}"))
    return expected, sorted(faults), others, in_reset


def block_id(path):
    match = ID_VALUE.search(open(path).read())
    if not match:
        raise gate_sim.CheckError(f"no ID_VALUE in {path}")
    return match.group(1).replace("_", "").lower()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pin directions")
    parser.add_argument("--cells", action="append", required=True, help="kit cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM simulation models")
    parser.add_argument("--sdf", required=True, help="delays of the layout")
    parser.add_argument("--bench", required=True, help="the design's testbench, which gives the ID")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--break-rule", choices=("clocks", "shift", "gap"),
                        help="change test_mode against the rule, with the functional clocks running (clocks), "
                             "in shift with tck high (shift) or with the clocks restarted too soon after it (gap)")
    parser.add_argument("--gap", type=float,
                        help="with --break-rule gap, the time in ns from the change to the restart of the clocks")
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
        if not args.sim_timed or not args.sim_annotated:
            raise gate_sim.CheckError("no timed simulator command or annotation pattern given")
        for path in [args.netlist, args.sdf, args.bench, *args.lef, *args.cells, *args.sram_model, *HARNESS]:
            if not os.path.isfile(path):
                raise gate_sim.CheckError(f"missing input {path}")
        expected_id = block_id(args.bench)

        # find the three root clock nets
        print(f"test mode: reading {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        netlist.index(gate_netlist.read_lef_pins(args.lef))
        probes = os.path.join(args.build, "occ_probes.svh")
        with open(probes, "w") as handle:
            handle.write("// Root clock nets and pulse tolerance, written by scripts/occ_test_mode.py\n")
            for domain, (instance, clock) in CONTROLLERS.items():
                net = root_net(netlist, instance, clock)
                print(f"test mode: {instance} drives root net {net}")
                handle.write(f"`define OCC_{domain.upper()}_ROOT {reference(net)}\n")
            net = ahb_root_net(netlist)
            print(f"test mode: u_ahb_root_mux drives root net {net}")
            handle.write(f"`define OCC_AHB_ROOT {reference(net)}\n")
            handle.write(f"`define OCC_TOLERANCE {TIMED_TOLERANCE}\n")
        gates = {name for name, (cell, _) in netlist.cells.items() if CLOCK_GATE.search(cell)}
        print(f"test mode: {len(gates)} clock gates, {', '.join(sorted(gates))}")
        if not gates:
            raise gate_sim.CheckError("no clock gate in the netlist")

        # enter and leave test mode with the layout's delays, in four states from an unknown start
        rule = f"against the rule ({args.break_rule})" if args.break_rule else "under the rule"
        print(f"test mode: delays from {args.sdf}, {rule}, ID 0x{expected_id}")
        checks = os.path.join(args.build, "timing_checks.tsv")
        if os.path.isfile(checks):
            os.remove(checks)
        words = [word.format(top=TOP, scope=f"{TOP}.dut", sdf=args.sdf, checks=checks)
                 for word in shlex.split(args.sim_timed)]
        plusargs = [f"+id={expected_id}"] + ([f"+break={args.break_rule}"] if args.break_rule else [])
        if args.gap is not None:
            plusargs.append(f"+gap={args.gap}")
        sources = [*args.cells, *args.sram_model, args.netlist, *HARNESS]
        log_path = os.path.join(args.build, "test_mode.log")
        status, run_seconds = gate_sim.run_command(words + [f"-I{args.build}", *sources, *plusargs],
                                                   log_path, args.timeout)
        text = open(log_path).read()
        if not re.search(args.sim_annotated, text, re.M):
            failures.append(f"the delays of {args.sdf} were not all applied, see {log_path}")
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL", "test mode", "gaps")):
                print(line)
        edges = [(kind, float(at)) for kind, at in
                 re.findall(r"^edge: test_mode (rise|fall) at ([\d.]+) ns", text, re.M)]
        resets = reset_windows(text)
        expected, faults, others, in_reset = timing_violations(checks, edges, gates, resets)
        counts = [sum(1 for place, _, _, _ in faults if place == index) for index in range(len(PLACES))]
        print(f"timing checks: {len(expected)} violations at the scan_en synchronizer inputs, {counts[0]} at the "
              f"clock gates, {counts[1]} elsewhere in the controllers, {counts[2]} elsewhere in the block within "
              f"{EDGE_WINDOW:.0f} ns after a test_mode edge, {sum(others.values())} later (not checked)")
        print(f"timing checks: {len(in_reset)} at register banks' clock gates while the resets were asserted "
              f"({len(resets)} reset windows), not faults")
        for (block, check), count in sorted(others.items()):
            print(f"timing checks: {count} {check} in {block}, not checked")
        for _, _, _, fault in faults[:20]:
            failures.append(f"timing check {fault}")
        if len(faults) > 20:
            failures.append(f"{len(faults) - 20} more timing check violations of the kinds above")

        # check the pulses at each root, and the bench's own record
        found = {match.group(2): match for match in SUMMARY.finditer(text)}
        for name in ROOTS:
            if name not in found:
                failures.append(f"no summary of the {name} in {log_path}")
            elif found[name].group(1) != "PASS":
                failures.append(f"{name} saw a runt or an unknown value")
        match = re.search(r"^test mode: (\d+) entries, (\d+) exits, (\d+) ID reads", text, re.M)
        if not match or int(match.group(1)) == 0 or match.group(1) != match.group(2):
            failures.append("the bench did not enter and leave test mode in equal numbers")
        elif len(edges) != 2 * int(match.group(1)):
            failures.append(f"{len(edges)} test_mode edges in {log_path} for {match.group(1)} entries")
        gaps = re.findall(r"^gaps: (\w+) low ([\d.]+) ns before and ([\d.]+) ns after", text, re.M)
        if len(gaps) != 4:
            failures.append(f"no gap of each clock pin in {log_path}")
        bench_faults = [line for line in text.splitlines() if line.startswith("FAIL bench")]
        if bench_faults:
            failures.append(f"{len(bench_faults)} rule or bench faults, the first: {bench_faults[0]}")
        if status != 0 or not re.search(r"^test mode done: 0 faults", text, re.M):
            failures.append(f"simulation ended with status {status} and faults, see {log_path}")
        print(f"time: compile and run {run_seconds:.1f} s")
    except (gate_sim.CheckError, ValueError, OSError) as error:
        failures.append(str(error))

    total = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"test mode entry and exit: {verdict} in {total:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
