# Scan shift mode

set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.sdc

# Select tck at every root
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the clk_smp and clk_core resets released while it shifts,
# and the test bypass takes them straight to every register of their domain
set_case_analysis 1 [get_ports smp_rst_n]
set_case_analysis 1 [get_ports core_rst_n]

source /opt/signoff/sdc.tcl

# Every other port on tck
set tck_outside [at_mean_arrival tck]
set shift_inputs [get_ports {adc_* map_rd_en map_rd_addr[*] ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready test_mode scan_en scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$tck_outside -max 16.0 $shift_inputs
set_input_delay {*}$tck_outside -min 0.0 $shift_inputs
set_output_delay {*}$tck_outside -max 16.0 $shift_outputs
set_output_delay {*}$tck_outside -min 0.0 $shift_outputs

source $constraints_dir/macros.sdc
