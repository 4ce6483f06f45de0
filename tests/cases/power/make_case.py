#!/usr/bin/env python3
"""Power report bad case: a copy of the run folder with its netlist."""

import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# The cell _00004_ drives nothing and is driven by nothing, so no row holds it
NETLIST = """// Written by tests/cases/power/make_case.py
module kcal (adc_valid,
    clk_smp,
    tck);
 input adc_valid;
 input clk_smp;
 input tck;

 wire _00001_;
 wire _00003_;
 wire _00005_;
 wire clock_port;
 wire clock_leaf;
 wire \\u_smp.u_adc_in.valid_q ;

 sky130_fd_sc_hd__clkbuf_16 clk_smp_port_buffer1 (.A(clk_smp),
    .X(clock_port));
 sky130_fd_sc_hd__clkbuf_8 clock_leaf_smp_1_1 (.A(clock_port),
    .X(clock_leaf));
 sky130_fd_sc_hd__dfxtp_1 \\u_smp.u_adc_in.valid_q$_DFF_P_  (.CLK(clock_leaf),
    .D(_00001_),
    .Q(\\u_smp.u_adc_in.valid_q ));
 sky130_fd_sc_hd__inv_1 _00002_ (.A(adc_valid),
    .Y(_00001_));
 sky130_fd_sc_hd__nand2_1 _00004_ (.A(_00003_),
    .B(_00003_),
    .Y(_00005_));
endmodule
"""


def main():
    target = sys.argv[1]
    # With --sound, the case leaves out the cell that no row holds, so that
    # the report reaches its power limit
    sound = sys.argv[2:] == ["--sound"]
    print(f"power case: writing {target}" + (" without the unplaced cell" if sound else ""))
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(HERE, "bad"), target)
    os.makedirs(os.path.join(target, "layout"), exist_ok=True)
    netlist = NETLIST
    if sound:
        netlist = netlist.replace(""" sky130_fd_sc_hd__nand2_1 _00004_ (.A(_00003_),
    .B(_00003_),
    .Y(_00005_));
""", "")
        table = os.path.join(target, "power", "instances.tsv")
        with open(table) as handle:
            rows = [row for row in handle if not row.startswith("_00004_\t")]
        with open(table, "w") as handle:
            handle.writelines(rows)
    with open(os.path.join(target, "layout", "final.v"), "w") as handle:
        handle.write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
