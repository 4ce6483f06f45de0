# Final database, netlist and timing

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : "write"}]

if {$step eq "write"} {
  read_stage eco
  set_propagated_clock [all_clocks]

  # Save the database, DEF and netlist
  check_placement
  write_stage final 1
  write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $BUILD_DIR/final/$DESIGN_NAME.v

  # Count what the router's checker still finds
  detailed_route -check_only -output_drc $BUILD_DIR/final/drc.rpt
  check_antennas -report_file $BUILD_DIR/final/antenna.rpt
}

# Time the final database on the parasitics extracted from its DEF, at both
# corners and in every mode
if {$step eq "timing"} {
  read_stage final
  read_all_modes
  read_extracted final
  source [file join [file dirname [info script]] timing_report.tcl]
  write_timing_report $BUILD_DIR/final/timing.rpt
  set report [open $BUILD_DIR/final/summary.rpt.partial w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $report "$name setup_ns [format %.3f [worst_slack -max -scene $scene]]"
    puts $report "$name setup_tns_ns [format %.3f [total_negative_slack -max -scene $scene]]"
    puts $report "$name hold_ns [format %.3f [worst_slack -min -scene $scene]]"
    puts $report "$name hold_tns_ns [format %.3f [total_negative_slack -min -scene $scene]]"
  }
  set cell_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat [list $TAP_CELL_NAME] $FILL_CELLS]} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  puts $report "cells $cells"
  puts $report "cell_area_um2 [format %.1f $cell_area]"
  close $report
  file rename -force $BUILD_DIR/final/summary.rpt.partial $BUILD_DIR/final/summary.rpt
}
