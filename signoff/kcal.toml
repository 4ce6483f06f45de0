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

# The layout uses run-time copies of the SRAM LEFs with antenna gate areas
# on every input pin (scripts/sram_views.py), so that nets into them are
# repaired like any other.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# The SRAM Liberty sets a 0.04 ns transition limit on these inputs, which no
# cell of the kit can drive; the SDC holds them to the design limit instead.
[[timing.macro_pin]]
name = ["g_*.u_*.u_macro/addr0[*]", "g_*.u_*.u_macro/addr1[*]", "g_*.u_*.u_macro/wmask0[*]"]
reason = "the SRAM view's 0.04 ns transition limit is met by no cell; held to the SDC's max transition"

# Scan flops, chain stitching and the scan_out gates come after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# The slave serves every burst beat as a single transfer and ignores protection.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "bursts are served beat by beat and protection attributes do not change any access"
