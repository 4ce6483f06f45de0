# Revision 1.2 as a metal-only ECO on the routed database of release 1.2.
# The patched RTL and bench are copies in the build folder (make eco2-src).
# The bounds below come from the cut and the spares assigned to it before
# the layout step first ran (doc/plan.rst, Revision 1.2).
name = "kcal_eco2"
include = ["signoff/kcal.limits.toml", "signoff/kcal.design.toml", "flow/power_sources.toml"]
design = "$eco2/design.json"

# the ECO's build folder
[vars]
eco2 = "build/eco2"

[files]
synth = "$eco2/synth/kcal.v"
def = "$eco2/final/kcal.def"
gds = "$eco2/final/kcal.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[extra_bench]]
top = "kcal_tb"
files = ["$eco2/src/tb/kcal_ahb_check.sv", "$eco2/src/tb/kcal_map_check.sv", "$eco2/src/tb/kcal_tb.sv"]
inc = ["$eco2/src/tb"]
plusargs = ["+test=saturate"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "kcal_tb"
files = ["$eco2/src/tb/kcal_ahb_check.sv", "$eco2/src/tb/kcal_map_check.sv", "$eco2/src/tb/kcal_tb.sv", "$eco2/src/tb/kcal_irq_check.sv"]
inc = ["$eco2/src/tb"]
plusargs = ["+test=overrun"]
timescale = "1ns/1ps"

# The revision 1.2 bench must fail on the RTL of release 1.2
[[fault]]
name = "release_1_2_rtl"
build = "cp rtl/kcal_regs.sv rtl/kcal_ahb.sv build/eco2/src/rtl/"
fails = "bench"

# Release 1.2's routed layout is the start. Only metal and vias up to via3
# change: no cell is added, removed, moved or resized, and met5 and via4 keep
# their shapes.
[frozen]
start = "build/final/kcal.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["met5", "via4"]

# Spares used, with their function (build/eco2/patch/spares_used.txt):
#   spare_a_ahb_1_a22o_1    a22o_2, the new data of u_ahb.u_regs.irq_status[2]
#   spare_a_ahb_1_and2_1    and2_2 inside the patch, driving eco2_net_9
#   spare_a_ahb_1_nand2_1   nand2_2, the new data of u_ahb.hrdata[1]
#   spare_a_ahb_1_nor2_1    nor2_2, the new data of u_ahb.hrdata[0]
#   spare_a_ahb_1_nor2_2    nor2_2 inside the patch, driving eco2_net_7
#   spare_a_ahb_2_a22o_1    a22o_2, the new data of u_ahb.u_regs.irq_status[0]
#   spare_a_ahb_2_and2_1    and2_2 inside the patch, driving eco2_net_5
#   spare_a_ahb_2_dfrtp_1   register u_ahb.u_regs.irq_mask, which scan does not reach
#   spare_a_ahb_2_inv_1     inv_2 inside the patch, driving eco2_net_6
#   spare_a_ahb_2_mux2_1    mux2_2, the data of the new register
#   spare_a_ahb_2_nand2_1   nand2_2 inside the patch, driving eco2_net_0
#   spare_a_ahb_2_nor2_1    nor2_2 inside the patch, driving eco2_net_4
#   spare_a_ahb_2_nor2_2    nor2_2 inside the patch, driving eco2_net_2
#   spare_a_ahb_2_or2_1     or2_2 inside the patch, driving eco2_net_1
#   spare_a_smp_3_a22o_1    a22o_2, the new data of u_ahb.u_regs.irq_status[1]
#   spare_a_smp_3_and2_1    and2_2 inside the patch, driving eco2_net_10
#   spare_a_smp_3_inv_2     inv_2 inside the patch, driving eco2_net_8
#   spare_a_smp_3_nor2_1    nor2_2 inside the patch, driving eco2_net_3
#   spare_a_smp_3_nor2_2    nor2_2, the new data of u_ahb.u_regs.irq
# Two inputs move with no spare: _30714_/A2 (the hclk region takes index 9
# in the data phase) and _57814_/A to a tie (no ERROR for index 9 at the pins).

# Bounds of the plan's ECO method, written before the first layout run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 48 nets change pins; x 928/494 for the neighbours that detailed routing
# rips up and repairs, the ratio that release 1.1's ECO measured
[[goal]]
figure = "nets_rerouted"
max = 91
