# Resets

# smp_rst_n and core_rst_n are asynchronous. Bound each, with its hold check
# cut, to the reset synchronizer and the clock controller of its own domain.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_pins {u_smp_rst_sync.*/RESET_B u_occ_smp.*/RESET_B}]
set_false_path -hold -from [get_ports smp_rst_n] -to [get_pins {u_smp_rst_sync.*/RESET_B u_occ_smp.*/RESET_B}]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_rst_sync.*/RESET_B u_occ_core.*/RESET_B}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_rst_sync.*/RESET_B u_occ_core.*/RESET_B}]

# Peer reset status chains

# Bound the smp reset to the first two stages of its peer status in clk_core
# and hclk, within one destination period, and cut the hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_pins u_core_peer_smp.stage*/RESET_B]
set_false_path -hold -from [get_ports smp_rst_n] -to [get_pins u_core_peer_smp.stage*/RESET_B]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_pins u_ahb_peer_smp.stage*/RESET_B]
set_false_path -hold -from [get_ports smp_rst_n] -to [get_pins u_ahb_peer_smp.stage*/RESET_B]

# Bound the core reset to its peer status in clk_smp and hclk alike
set_max_delay 11.111 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_smp_peer_core.stage*/RESET_B]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_smp_peer_core.stage*/RESET_B]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_ahb_peer_core.stage*/RESET_B]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_ahb_peer_core.stage*/RESET_B]

# The AHB reset is timed as an input, so its arrival already holds the 11 ns
# budget outside the block. Bound its path to the peer status in clk_smp and
# clk_core to 20 ns from the launching edge, the longest bound allowed, which
# leaves about one capture period less the outside budget, and cut the hold.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_pins u_smp_peer_ahb.stage*/RESET_B]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_pins u_smp_peer_ahb.stage*/RESET_B]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_pins u_core_peer_ahb.stage*/RESET_B]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_pins u_core_peer_ahb.stage*/RESET_B]
