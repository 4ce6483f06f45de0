include = "signoff/kcal.limits.toml"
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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
