# Functional mode

set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# Select the functional clocks at every root
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# AHB-Lite on hclk, the reset included
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$ahb_outside -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Test pins on tck
set tck_outside [at_mean_arrival tck]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$tck_outside -max 16.0 $test_inputs
set_input_delay {*}$tck_outside -min 0.0 $test_inputs
set_output_delay {*}$tck_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {scan_out[*]}]

# scan_in feeds only the scan data input of each chain's first flop, which
# scan_en deselects in this mode. That input is sampled by the domain's own
# clock, so bound the path, as a crossing from tck, within the longest bound
# allowed and cut its hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/macros.sdc
