# Clocks of kcal

# Create the four asynchronous clocks on their ports
create_clock -name clk_smp -period 11.111 [get_ports clk_smp]
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

# Set the uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 0.334 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
