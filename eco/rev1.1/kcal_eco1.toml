# Revision 1.1 as an ECO on the database of release 1.0. The patched RTL
# and bench are copies in the build folder (make eco1-src).
name = "kcal_eco1"
include = ["signoff/kcal.limits.toml", "signoff/kcal.design.toml", "flow/power_sources.toml"]
design = "$eco1/design.json"

# the ECO's build folder
[vars]
eco1 = "build/eco1"

[files]
synth = "$eco1/synth/kcal.v"
def = "$eco1/final/kcal.def"
gds = "$eco1/final/kcal.gds"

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
files = ["$eco1/src/tb/kcal_ahb_check.sv", "$eco1/src/tb/kcal_map_check.sv", "$eco1/src/tb/kcal_tb.sv"]
inc = ["$eco1/src/tb"]
plusargs = ["+test=saturate"]
timescale = "1ns/1ps"

# Release 1.0's routed layout is the start: ports, pins, outline, placement
# and clock tree stay
[frozen]
start = "build/final/kcal.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb.u_regs.irq_status\\[2\\]$_DFF_PN0_", "u_ahb.u_regs.irq_enable\\[2\\]$_DFFE_PN0P_",
          "_30862_", "_30863_", "_30864_", "_30868_", "_30941_", "_30978_", "_31048_",
          "_31049_", "_31062_", "_31063_", "_31064_", "_31065_", "_31098_", "_31099_",
          "_31100_", "_31101_", "_31102_", "_31103_", "_31106_", "_31107_", "_31113_",
          "_31117_", "_31121_", "_31122_", "_31123_", "_59134_", "antbuf16410", "antbuf16632",
          "rebuffer3482", "rebuffer780", "rebuffer781", "rebuffer786", "rebuffer787", "rebuffer9101", "rebuffer9119"]
reason = "the two new flops are the only new clock sinks, and the gates and buffers listed are the old cones of hrdata[0], hrdata[2] and irq that the patch leaves without loads and sweeps"

# Bounds from the synthesized cones (doc/plan.rst, Revision 1.1 ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "cells_removed"
max = 331

[[goal]]
figure = "nets_rerouted"
max = 1000

# The patched bench must fail on release 1.0's RTL, which rtl/ holds only
# at the commits of releases 1.0 and 1.1
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/kcal_regs.sv rtl/kcal_ahb.sv build/eco1/src/rtl/"
fails = "bench"
