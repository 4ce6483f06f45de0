# Crossings

# Every channel holds its data from request to acknowledge, and the far side
# captures it on the synchronized request toggle. Bound each data bit, and
# each toggle into the first synchronizer stage, to one period of the
# capturing clock and cut its hold check.

# AHB register access into clk_smp
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_smp_reg_chan.request_data*] -to [get_cells u_smp_reg_chan.dst_data*]
set_false_path -hold -from [get_cells u_smp_reg_chan.request_data*] -to [get_cells u_smp_reg_chan.dst_data*]
set_max_delay 11.111 -ignore_clock_latency -to [get_pins u_smp_reg_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_smp_reg_chan.u_request_sync.stage1*/D]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_smp_reg_chan.ack_data*] -to [get_cells u_smp_reg_chan.src_ack_data*]
set_false_path -hold -from [get_cells u_smp_reg_chan.ack_data*] -to [get_cells u_smp_reg_chan.src_ack_data*]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_smp_reg_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_smp_reg_chan.u_ack_sync.stage1*/D]

# AHB register access and read-back into clk_core
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_core_reg_chan.request_data*] -to [get_cells u_core_reg_chan.dst_data*]
set_false_path -hold -from [get_cells u_core_reg_chan.request_data*] -to [get_cells u_core_reg_chan.dst_data*]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_core_reg_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_core_reg_chan.u_request_sync.stage1*/D]
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_core_reg_chan.ack_data*] -to [get_cells u_core_reg_chan.src_ack_data*]
set_false_path -hold -from [get_cells u_core_reg_chan.ack_data*] -to [get_cells u_core_reg_chan.src_ack_data*]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_core_reg_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_core_reg_chan.u_ack_sync.stage1*/D]

# Sweep result from clk_smp to clk_core
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_result_chan.request_data*] -to [get_cells u_result_chan.dst_data*]
set_false_path -hold -from [get_cells u_result_chan.request_data*] -to [get_cells u_result_chan.dst_data*]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_result_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_result_chan.u_request_sync.stage1*/D]
set_max_delay 11.111 -ignore_clock_latency -to [get_pins u_result_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_result_chan.u_ack_sync.stage1*/D]

# Sweep end from clk_smp to clk_core
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_sweep_end_chan.request_data*] -to [get_cells u_sweep_end_chan.dst_data*]
set_false_path -hold -from [get_cells u_sweep_end_chan.request_data*] -to [get_cells u_sweep_end_chan.dst_data*]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_sweep_end_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_sweep_end_chan.u_request_sync.stage1*/D]
set_max_delay 11.111 -ignore_clock_latency -to [get_pins u_sweep_end_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_sweep_end_chan.u_ack_sync.stage1*/D]

# Bank release from clk_core to clk_smp
set_max_delay 11.111 -ignore_clock_latency -from [get_cells u_release_chan.request_data*] -to [get_cells u_release_chan.dst_data*]
set_false_path -hold -from [get_cells u_release_chan.request_data*] -to [get_cells u_release_chan.dst_data*]
set_max_delay 11.111 -ignore_clock_latency -to [get_pins u_release_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_release_chan.u_request_sync.stage1*/D]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_release_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_release_chan.u_ack_sync.stage1*/D]

# Events from clk_smp to hclk
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_smp_event_chan.request_data*] -to [get_cells u_smp_event_chan.dst_data*]
set_false_path -hold -from [get_cells u_smp_event_chan.request_data*] -to [get_cells u_smp_event_chan.dst_data*]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_smp_event_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_smp_event_chan.u_request_sync.stage1*/D]
set_max_delay 11.111 -ignore_clock_latency -to [get_pins u_smp_event_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_smp_event_chan.u_ack_sync.stage1*/D]

# Events from clk_core to hclk
set_max_delay 20.0 -ignore_clock_latency -from [get_cells u_core_event_chan.request_data*] -to [get_cells u_core_event_chan.dst_data*]
set_false_path -hold -from [get_cells u_core_event_chan.request_data*] -to [get_cells u_core_event_chan.dst_data*]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_core_event_chan.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_core_event_chan.u_request_sync.stage1*/D]
set_max_delay 12.5 -ignore_clock_latency -to [get_pins u_core_event_chan.u_ack_sync.stage1*/D]
set_false_path -hold -to [get_pins u_core_event_chan.u_ack_sync.stage1*/D]

# Busy levels of clk_smp and clk_core into hclk
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_busy_sync.stage1*/D]
set_false_path -hold -to [get_pins u_busy_sync.stage1*/D]
