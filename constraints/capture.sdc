# At-speed capture mode

set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# Run clk_smp and clk_core through their controllers, and hclk flops on tck
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the clk_smp and clk_core resets released while it
# captures, and the test bypass takes them straight to every register of
# their domain
set_case_analysis 1 [get_ports smp_rst_n]
set_case_analysis 1 [get_ports core_rst_n]

source /opt/signoff/sdc.tcl

# ADC stream on clk_smp
set smp_outside [at_mean_arrival clk_smp]
set adc_inputs [get_ports {adc_data[*] adc_valid adc_marker}]
set_input_delay {*}$smp_outside -max 4.4 $adc_inputs
set_input_delay {*}$smp_outside -min 0.0 $adc_inputs

# Map read port on clk_core
set core_outside [at_mean_arrival clk_core]
set map_inputs [get_ports {map_rd_en map_rd_addr[*]}]
set map_outputs [get_ports {map_rd_valid map_rd_data[*] map_swap map_bank map_ready}]
set_input_delay {*}$core_outside -max 6.0 $map_inputs
set_input_delay {*}$core_outside -min 0.0 $map_inputs
set_output_delay {*}$core_outside -max 6.0 $map_outputs
set_output_delay {*}$core_outside -min 0.0 $map_outputs

# AHB-Lite on tck, which clocks the hclk flops in this mode
set tck_outside [at_mean_arrival tck]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$tck_outside -max 11.0 $ahb_inputs
set_input_delay {*}$tck_outside -min 0.0 $ahb_inputs
set_output_delay {*}$tck_outside -max 11.0 $ahb_outputs
set_output_delay {*}$tck_outside -min 0.0 $ahb_outputs

# Test pins on tck
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$tck_outside -max 16.0 $test_inputs
set_input_delay {*}$tck_outside -min 0.0 $test_inputs
set_output_delay {*}$tck_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {scan_out[*]}]

# scan_in feeds only the scan data input of each chain's first flop, which
# scan_en deselects in this mode, so no register samples it. Time it as an
# asynchronous input, without an input delay, bound within the longest
# bound allowed and with its hold check cut. With the 16 ns tester budget
# on tck, counted from the tree of the hclk registers that tck runs here, the
# bound would leave less than the scan setup time.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/macros.sdc
