# ECO on the routed design

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tck_balance.tcl]

# Judge the clock trim's layout in the first round and the ECO's own
# result in the later ones, each on the parasitics extracted from its DEF
set round $::env(ECO_ROUND)
set stage [expr {$round == 1 ? "trim" : "eco"}]
read_stage $stage
read_all_modes

# Take the global routes for what the repairs change, since they follow the
# detours round the macros that the extraction sees, and the extraction
# for every other net
estimate_parasitics -global_routing
read_extracted $stage
file mkdir $BUILD_DIR/eco
set block [ord::get_db_block]

# Count the slew and load misses, list them in the round's report, and
# keep the nets that they are on
set slow_nets {}
proc limit_misses {report {list_name slow_nets}} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $limits "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      puts $report "  $line"
      set pin [get_pins -quiet [lindex $line 0]]
      if {[llength $pin]} {
        lappend ::$list_name [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  regexp -all -line {VIOLATED} $limits
}

# Write setup and hold of every scene and the limit misses
set report [open $BUILD_DIR/eco/round_$round.rpt w]
puts $report "# round $round, $stage parasitics"
set timing_misses 0
set setup_worst ""
set hold_worst ""
foreach scene [get_scenes] {
  set name [get_name $scene]
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts $report [format "%-14s setup_ns %7.3f  setup_tns_ns %7.3f  hold_ns %7.3f  hold_tns_ns %7.3f" $name \
    $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
  if {$setup < 0 || $hold < $ECO_HOLD_FLOOR} {
    incr timing_misses
  }
  set setup_worst [expr {$setup_worst eq "" ? $setup : min($setup, $setup_worst)}]
  set hold_worst [expr {$hold_worst eq "" ? $hold : min($hold, $hold_worst)}]
}
set misses [limit_misses $report]
puts $report "limit_misses $misses"
puts "eco: round $round, [expr {$timing_misses + $misses}] misses on the $stage parasitics,\
  setup [format %.3f $setup_worst] ns, hold [format %.3f $hold_worst] ns"

# Note every cell's place and master, so that only what the repairs change
# is legalized and routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set repairs [expr {$round <= $ECO_ROUNDS}]
set edited 0

# Leave room on the lower layers for pin access, as the route stage does
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Balance tck over the trees in shift in the first round, on the trimmed
# layout's extraction. The clock trim's own estimate, with its new cells
# timed without wires, read the padded tree up to 0.16 ns early against the
# others.
set tck_cells {}
if {$round == 1} {
  remove_fillers
  global_route -start_incremental {*}$GLOBAL_ROUTE_ARGS
  set edited 1
  set tck_cells [balance_tck $BUILD_DIR/eco/tck.rpt eco]
}

# Pad the leaves that the extraction shows early, in the rounds that take
# setup to its goal, starting the edit when the first pad goes in
proc start_edit {} {
  if {!$::edited} {
    remove_fillers
    global_route -start_incremental {*}$::GLOBAL_ROUTE_ARGS
    set ::edited 1
  }
}
set skew_pads 0
if {$round <= $ECO_SETUP_ROUNDS} {
  set skew_pads [pad_early_leaves $BUILD_DIR/eco/leaves_$round.rpt "eco: round $round"]
}

# Take setup and hold up to their goals in the first rounds too, though a
# shortfall alone does not fail the stage
set setup_short [expr {$setup_worst < $ECO_SETUP_GOAL && $round <= $ECO_SETUP_ROUNDS}]
if {$setup_short} {
  puts "eco: round $round, setup [format %.3f $setup_worst] ns is short of the goal of $ECO_SETUP_GOAL ns"
}
set hold_short [expr {$hold_worst < $ECO_HOLD_GOAL && $round <= $ECO_SETUP_ROUNDS}]
if {$hold_short} {
  puts "eco: round $round, hold [format %.3f $hold_worst] ns is short of the goal of $ECO_HOLD_GOAL ns"
}

# Repair the limits, then setup in the same round, since a slew repair can
# slow the paths that it buffers. Hold comes last and only where short.
if {($timing_misses || $misses || $setup_short || $hold_short) && $repairs} {
  if {!$edited} {
    remove_fillers
    global_route -start_incremental {*}$GLOBAL_ROUTE_ARGS
    set edited 1
  }
  if {$misses} {
    repair_design {*}$ECO_DESIGN_ARGS
  }
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  if {$hold_worst < $ECO_HOLD_MARGIN} {
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  }
}

# Judge slew and load on the scan enable and test mode trees too. Both
# ports are constant in every mode, so the timer gives their nets no slew
# until the case analysis is taken off, while sign-off holds them to the
# limits.
foreach mode {func capture shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
set test_nets {}
set test_misses [limit_misses $report test_nets]
set test_nets [lmap net_name $test_nets {expr {$net_name in $slow_nets ? [continue] : $net_name}}]
lappend slow_nets {*}$test_nets
puts $report "test_tree_limit_misses $test_misses"
close $report
puts "eco: round $round, $test_misses limit misses on the test trees"
if {$test_misses && $repairs} {
  if {!$edited} {
    remove_fillers
    global_route -start_incremental {*}$GLOBAL_ROUTE_ARGS
    set edited 1
  }
  repair_design {*}$ECO_DESIGN_ARGS
}

# Keep a layout that meets every check as it is. A miss in the last round
# fails the stage.
set verdict [open $BUILD_DIR/eco/verdict.txt w]
if {!$timing_misses && !$misses && !$test_misses && !$setup_short && !$hold_short && !$skew_pads && ![llength $tck_cells]} {
  puts $verdict met
  close $verdict
  puts "eco: round $round meets every check on the $stage parasitics"
  if {$stage ne "eco"} {
    write_stage eco 1
  }
  exit
}
if {!$edited} {
  puts $verdict missed
  close $verdict
  puts "eco: FAIL round $round still misses on the $stage parasitics, and no round is left"
  exit 1
}
puts $verdict repaired
close $verdict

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
puts "eco: round $round, $changed cells new or changed"

# Route the nets that missed their slew or load limit in the last round too
# on met3 and met4, and those of the test trees at once, since their timing
# does not count. A net that crosses a macro column is routed round it, and
# the repair does not cut a routed net for its length, so a lower layer's
# resistance is what is left to take off.
set slow_file [open $BUILD_DIR/eco/slow_nets_$round.txt w]
puts $slow_file [join [lsort -unique $slow_nets] "\n"]
close $slow_file
set earlier {}
if {[file exists $BUILD_DIR/eco/slow_nets_[expr {$round - 1}].txt]} {
  set earlier_file [open $BUILD_DIR/eco/slow_nets_[expr {$round - 1}].txt]
  set earlier [split [string trim [read $earlier_file]] "\n"]
  close $earlier_file
}
set lifted 0
foreach net_name [lsort -unique $slow_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
      || ($net_name ni $earlier && $net_name ni $test_nets)} {
    continue
  }
  net_layers $net_name met3-met4
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr lifted
}
puts "eco: round $round, $lifted nets that miss a limit routed again on met3 and met4"

# Route the changes, then repair the antennas that they break
global_route -end_incremental
detailed_route -output_drc $BUILD_DIR/eco/drc.rpt -verbose 1
set markers [route_mend]
puts "eco: round $round, $markers markers left"
for {set antenna_round 1} {$antenna_round <= $ANTENNA_ROUNDS} {incr antenna_round} {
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

write_stage eco 1
