# The supply feed points follow the layout and are generated with it
include = ["signoff/kcal.limits.toml", "signoff/kcal.design.toml", "flow/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/kcal.v"
def = "build/final/kcal.def"
gds = "build/final/kcal.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# A run past the twelve that the bench in design.json may hold: a counter
# taken to its limit, which alone takes about half the bench's time
[[extra_bench]]
top = "kcal_tb"
files = ["tb/kcal_ahb_check.sv", "tb/kcal_map_check.sv", "tb/kcal_tb.sv"]
inc = ["tb"]
plusargs = ["+test=saturate"]
timescale = "1ns/1ps"

# The overrun run again, with IRQ_STATUS checked at the register. It reaches
# into the design, which the bench of design.json may not do.
[[extra_bench]]
top = "kcal_tb"
files = ["tb/kcal_ahb_check.sv", "tb/kcal_map_check.sv", "tb/kcal_tb.sv", "tb/kcal_irq_check.sv"]
inc = ["tb"]
plusargs = ["+test=overrun"]
timescale = "1ns/1ps"
