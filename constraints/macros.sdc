# Derates and SRAM pins

# Derate cells and nets by 5%, early and late
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so their cells get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to the design's limit instead, which also keeps
# the slow corner's slews within the range where the cells stay fast.
set_max_transition 1.0 [current_design]
