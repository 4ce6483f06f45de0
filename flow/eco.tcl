# ECO on the routed design

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage route
read_all_modes

# Time the routed wires at both corners and in every mode
extract_parasitics -for_timing
file mkdir $BUILD_DIR/eco
set report [open $BUILD_DIR/eco/before.rpt w]
puts $report "setup_ns [format %.3f [worst_slack -max]]"
puts $report "hold_ns [format %.3f [worst_slack -min]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"
close $report

# Repair setup, hold and slew where the routed wires miss, route the changes
# and time again. A routed design that meets every check is left untouched.
set setup [worst_slack -max]
set hold [worst_slack -min]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts "eco: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limit_misses limit misses"
if {$setup < $ECO_SETUP_MARGIN || $hold < $ECO_HOLD_MARGIN || $limit_misses} {
  repair_routed_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN \
    -extract_args {-for_timing}
  filler_placement $FILL_CELLS
  global_connect
  check_supplies
  check_antennas -report_file $BUILD_DIR/eco/antenna.rpt
} else {
  puts "eco: no edit needed"
}

set report [open $BUILD_DIR/eco/after.rpt w]
puts $report "setup_ns [format %.3f [worst_slack -max]]"
puts $report "hold_ns [format %.3f [worst_slack -min]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"
close $report

write_stage eco
