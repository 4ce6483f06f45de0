# ECO on the routed design

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage route
read_all_modes

# Aim the routed repairs under the slew limit by a margin, since sign-off's
# extraction reads slews a little above the router's
foreach mode {func capture shift} {
  set_mode $mode
  set_max_transition $ECO_MAX_TRANSITION [current_design]
}
set_mode func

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
  routed_repair $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN $ECO_DESIGN_ARGS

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

# Repair slew and load on the scan enable and test mode trees. Both ports
# are constant in every mode, so the timer gives their nets no slew and the
# pass above leaves them alone, while sign-off holds them to the limits.
# Setup and hold stay as they are.
foreach mode {func capture shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
extract_parasitics -for_timing
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts "eco: $limit_misses limit misses on the test trees"
if {$limit_misses} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design {*}$ECO_DESIGN_ARGS

  # Legalize only the new and resized cells, then unroute their nets
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $changed cells new or changed on the test trees"
  global_route -end_incremental
  detailed_route -output_drc $BUILD_DIR/eco/drc.rpt -verbose 1
  set markers [route_mend]
  puts "eco: $markers markers left"
  for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
    set antennas [check_antennas]
    if {!$antennas} {
      break
    }
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    detailed_placement
    detailed_route -output_drc $BUILD_DIR/eco/drc.rpt -verbose 1
    set markers [route_mend]
    puts "eco: round $round, $antennas antenna nets, $markers markers left"
  }
  filler_placement $FILL_CELLS
  global_connect
  check_supplies
  check_antennas -report_file $BUILD_DIR/eco/antenna.rpt
}

write_stage eco
