#!/usr/bin/env python3
"""Bad inputs for the project's checks, made from the good ones."""

import argparse
import os
import re
import shutil
import sys

import gate_netlist
import occ_capture
import scan_shift


def instance_span(text, name):
    # Find the statement of one cell instance in a netlist
    for written in (f"\\{name} ", name):
        match = re.search(rf"^\s*\S+\s+{re.escape(written)}\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end())
    raise SystemExit(f"no instance {name} in the netlist")


def rewire(text, name, pin, net):
    # Connect one pin of one instance to another net
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()]*)\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def break_chain(args):
    # Tie the scan input of the flop halfway along one chain low
    netlist = gate_netlist.Netlist(args.netlist)
    netlist.index(gate_netlist.read_lef_pins(args.lef))
    flops, fault = scan_shift.trace_chain(netlist, args.chain)
    if fault or len(flops) < 3:
        raise SystemExit(f"chain {args.chain} cannot be traced: {fault}")
    victim = flops[len(flops) // 2]
    text = rewire(open(args.netlist).read(), victim, "SCD", "1'b0")
    open(args.output, "w").write(text)
    print(f"bad input: scan input of {victim}, flop {len(flops) // 2 + 1} of chain {args.chain}, tied low")


def force_gate(args):
    # Tie the enable of one controller's clock gate high
    cell = f"{args.controller}.u_gate.u_cell"
    text = rewire(open(args.netlist).read(), cell, "GATE", "1'b1")
    open(args.output, "w").write(text)
    print(f"bad input: enable of {cell} tied high")


def open_bank(args):
    # Put the test enable of the gate that the capture check picks on one
    # root onto test_mode, which stays high in capture
    netlist = gate_netlist.Netlist(args.netlist)
    outputs = gate_netlist.read_lef_pins(args.lef)
    netlist.index(outputs)
    bank = occ_capture.gated_flop(netlist, outputs, f"{args.controller}.u_root_mux.u_cell")
    if bank is None:
        raise SystemExit(f"no functional clock gate on the root of {args.controller}")
    if netlist.ports.get("test_mode") != "input":
        raise SystemExit("no test_mode input in the netlist")
    text = rewire(open(args.netlist).read(), bank["copy"], "SCE", "test_mode")
    open(args.output, "w").write(text)
    print(f"bad input: test enable of {bank['copy']} on test_mode in place of scan_en")


def clear_wins(args):
    # Let a write of one to a W1C bit clear it even when the bit is set in
    # the same cycle: the flop's next state is gated by a decode of the write
    text = open(args.netlist).read()
    match = re.search(rf"^\s*\S+\s+\\({re.escape(args.register)}\$\S*)\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no flop {args.register} in the netlist")
    flop = match.group(1)
    start, end = instance_span(text, flop)
    data = re.search(r"\.D\((\\\S+\s|[^()]*)\)", text[start:end])
    if not data:
        raise SystemExit(f"{flop} has no D pin")
    ones = [bit for bit in range(args.index_width) if args.index_value >> bit & 1]
    zeros = [bit for bit in range(args.index_width) if not args.index_value >> bit & 1]
    if len(ones) != 1 or len(zeros) != 3:
        raise SystemExit("the decode takes an index of four bits with exactly one bit set")

    def index_bit(bit):
        return f"\\{args.index}[{bit}] "

    text = rewire(text, flop, "D", "bad_w1c_next")
    cells = (
        f" sky130_fd_sc_hd__nor3_1 bad_w1c_index (.A({index_bit(zeros[0])}), .B({index_bit(zeros[1])}), "
        f".C({index_bit(zeros[2])}), .Y(bad_w1c_other));\n"
        f" sky130_fd_sc_hd__nand4_1 bad_w1c_clear (.A(\\{args.write} ), .B({index_bit(ones[0])}), "
        f".C(\\{args.data} ), .D(bad_w1c_other), .Y(bad_w1c_clear_n));\n"
        f" sky130_fd_sc_hd__and2_1 bad_w1c_gate (.A({data.group(1).strip()} ), .B(bad_w1c_clear_n), .X(bad_w1c_next));\n"
    )
    header = re.search(r"^module\s+\S+\s*\([^;]*\);\s*\n", text, re.M)
    if not header:
        raise SystemExit("no module header in the netlist")
    wires = " wire bad_w1c_other;\n wire bad_w1c_clear_n;\n wire bad_w1c_next;\n"
    text = text[:header.end()] + wires + text[header.end():]
    last = text.rindex("endmodule")
    text = text[:last] + cells + text[last:]
    open(args.output, "w").write(text)
    print(f"bad input: {flop} cleared by a one in {args.data} written to index {args.index_value}, "
          "even when an event sets it in the same cycle")


def drop_bound(args):
    # Copy the constraints and delete one set_max_delay line
    shutil.copytree(args.constraints, args.output, dirs_exist_ok=True)
    for name in sorted(os.listdir(args.output)):
        path = os.path.join(args.output, name)
        lines = open(path).read().splitlines(keepends=True)
        for index, line in enumerate(lines):
            if line.startswith("set_max_delay") and args.pattern in line:
                del lines[index]
                open(path, "w").write("".join(lines))
                print(f"bad input: {name} without '{line.strip()}'")
                return
    raise SystemExit(f"no set_max_delay line holds {args.pattern}")


def drop_reset(args):
    # Copy one RTL file without the reset value of one register
    lines = open(args.rtl).read().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]*;\s*$")
    for index, line in enumerate(lines):
        if pattern.match(line) and "rst_n" in "".join(lines[max(0, index - 3):index]):
            del lines[index]
            open(args.output, "w").write("".join(lines))
            print(f"bad input: {os.path.basename(args.rtl)} without '{line.strip()}'")
            return
    raise SystemExit(f"no reset value of {args.register} in {args.rtl}")


def read_gds(path, top_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"no cell {top_name} in {path}")
    return db, layout, top


def move_cell(args):
    # Shift one standard cell of the top by a site
    db, layout, top = read_gds(args.gds, args.top)
    found = next((inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == args.cell), None)
    if found is None:
        raise SystemExit(f"no {args.cell} in the top of {args.gds}")
    found.transform(db.Trans(int(round(args.dx / layout.dbu)), 0))
    layout.update()
    layout.write(args.output)
    print(f"bad input: one {args.cell} moved by {args.dx} um to {found.trans}")


def add_li1(args):
    # Draw one li1 square where the die has none
    db, layout, top = read_gds(args.gds, args.top)
    layer = layout.layer(67, 20)
    x, y = (int(round(value / layout.dbu)) for value in args.at)
    side = int(round(0.17 / layout.dbu))
    top.shapes(layer).insert(db.Box(x, y, x + side, y + side))
    layout.write(args.output)
    print(f"bad input: a li1 square at ({args.at[0]}, {args.at[1]}) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)

    chain = kinds.add_parser("chain", help="a netlist with one broken chain link")
    chain.add_argument("netlist")
    chain.add_argument("output")
    chain.add_argument("--lef", action="append", required=True)
    chain.add_argument("--chain", type=int, default=3)
    chain.set_defaults(make=break_chain)

    gate = kinds.add_parser("gate", help="a netlist with a clock gate enable forced")
    gate.add_argument("netlist")
    gate.add_argument("output")
    gate.add_argument("--controller", default="u_occ_core")
    gate.set_defaults(make=force_gate)

    bank = kinds.add_parser("bank", help="a netlist whose gated bank stays open in capture")
    bank.add_argument("netlist")
    bank.add_argument("output")
    bank.add_argument("--lef", action="append", required=True)
    bank.add_argument("--controller", default="u_occ_core")
    bank.set_defaults(make=open_bank)

    w1c = kinds.add_parser("w1c", help="a netlist whose W1C bit loses a set to a clear in the same cycle")
    w1c.add_argument("netlist")
    w1c.add_argument("output")
    w1c.add_argument("--register", default="u_ahb.u_regs.irq_status[2]")
    w1c.add_argument("--write", default="u_ahb.reg_write")
    w1c.add_argument("--index", default="u_ahb.reg_write_index")
    w1c.add_argument("--index-value", type=int, default=2)
    w1c.add_argument("--index-width", type=int, default=4)
    w1c.add_argument("--data", default="u_ahb.wdata_q[2]")
    w1c.set_defaults(make=clear_wins)

    bound = kinds.add_parser("bound", help="constraints with one crossing bound removed")
    bound.add_argument("constraints")
    bound.add_argument("output")
    bound.add_argument("--pattern", default="u_result_chan.u_request_sync.stage1")
    bound.set_defaults(make=drop_bound)

    reset = kinds.add_parser("reset", help="an RTL file with one reset value removed")
    reset.add_argument("rtl")
    reset.add_argument("output")
    reset.add_argument("--register", default="map_ready")
    reset.set_defaults(make=drop_reset)

    move = kinds.add_parser("gds-move", help="a GDS with one cell moved")
    move.add_argument("gds")
    move.add_argument("output")
    move.add_argument("--top", default="kcal")
    move.add_argument("--cell", default="sky130_fd_sc_hd__inv_2")
    move.add_argument("--dx", type=float, default=0.46)
    move.set_defaults(make=move_cell)

    li1 = kinds.add_parser("gds-li1", help="a GDS with one li1 shape added")
    li1.add_argument("gds")
    li1.add_argument("output")
    li1.add_argument("--top", default="kcal")
    li1.add_argument("--at", type=float, nargs=2, default=[5.0, 5.0], help="lower left corner in um")
    li1.set_defaults(make=add_li1)

    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    args.make(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
