# Songhua-KCAL sign-off limits of the fast speed grade: clk_smp 100 MHz and
# clk_core 90 MHz, every other limit as the specification's

kind = "block"
kit = "sky130hd"

# Planned size is about 38,000 cells; this ceiling is twice that
cells = 76000

[limits]
ir_drop_pct = 3

# Corners: slow at ss 1.60 V 100 C with maximum RC, fast for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Crossing data bits and asynchronous inputs: one destination period, hclk the longest
[timing]
max_delay_ns = 20.0

# Clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets: ADC stream against clk_smp
[[timing.port]]
name = ["adc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_4"

# Map read port against clk_core
[[timing.port]]
name = ["map_*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# AHB-Lite against hclk, and against tck where hclk flops capture on it
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan and test pins, and every pin in scan shift, against tck
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Signals on met1 to met4; met5 belongs to the chip grid
[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Static IR drop assumes the specification's macro powers scaled by the
# faster of each macro's port clocks (512x32: 90/80; 256x32: 100/90, rounded up)
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.75
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.5

# Map bank swap at most 1,200 clk_core cycles after the sweep's last sample
[[goal]]
figure = "bench_swap_cycles"
max = 1200

# Outline at RTL freeze: 45% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 3690000
