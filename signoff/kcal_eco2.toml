# Revision 1.2 as a metal-only ECO on the routed database of release 1.2.
# The patched RTL and bench are copies in the build folder (make eco2-src).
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
