# Revision 1.1 on the routed database of release 1.0

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set ECO_DIR $BUILD_DIR/eco1
read_stage final
source $ECO_DIR/patch/patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Names from the netlist may carry brackets that the database escapes
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco1: no $kind $name in the database"
  }
  return $object
}

# Tree and feed nets are held from repairs, not from the ECO's new pins
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Note every cell's place and master, to count what the ECO touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental {*}$GLOBAL_ROUTE_ARGS
set touched {}

# Sweep the gates that the changed registers leave without loads
foreach name $eco_remove {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco1: [llength $eco_remove] dead cells and $emptied nets removed"

# Create the nets and cells of the copied cones
set nets {}
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
  dict set touched $name 1
}
proc patch_net {kind name} {
  if {$kind eq "new"} {
    return [dict get $::nets $name]
  }
  set net [find_object Net $name]
  dict set ::touched [$net getName] 1
  return $net
}
set created {}
foreach entry [concat $eco_cells $eco_registers] {
  lassign $entry name master_name anchor pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round([lindex $anchor 0] * $dbu)}] [expr {round([lindex $anchor 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    if {$kind eq "clock"} {
      continue
    }
    connect_pin [$inst findITerm $pin_name] [patch_net $kind $net_name]
  }
  dict set created $name $inst
}
puts "eco1: [dict size $created] cells created"

# Move the changed registers' data pins to the new cones
foreach entry $eco_connect {
  lassign $entry name pin_name kind net_name
  set iterm [[find_object Inst $name] findITerm $pin_name]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  connect_pin $iterm [patch_net $kind $net_name]
}

# Start each new cell at the mean place of the cells it connects to, with
# the layout's cells fixed, so that the legalizer moves it only a little
set place {}
dict for {name inst} $created {
  dict set place $name [center $inst]
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name inst} $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $place $other_name]} {
          lassign [dict get $place $other_name] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $created {
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

# Legalize the new cells alone: every cell of the layout is held in place
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $held {
  if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco1: legalization moved $moved cells of the layout"
}
set displacement 0.0
dict for {name inst} $created {
  lassign [dict get $place $name] x y
  lassign [center $inst] cx cy
  set displacement [expr {max($displacement, (abs($cx - $x) + abs($cy - $y)) / $dbu)}]
}
puts "eco1: new cells legalized, largest move [format %.1f $displacement] um, no layout cell moved"

# Hang each new flop on the nearest hclk leaf that has room, and on the scan
# enable net of its nearest scan neighbour
set ECO_CLOCK_LEAF_PATTERN {^clock_leaf_ahb_}
set ECO_LEAF_SINKS_MAX 20
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp $ECO_CLOCK_LEAF_PATTERN [[$driver getInst] getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] CLK]
  dict set leaves $net [list [center [$driver getInst]] [llength $sinks]]
}
proc nearest_leaf {inst} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e12
  dict for {net info} $::leaves {
    lassign $info place sinks
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$sinks < $::ECO_LEAF_SINKS_MAX && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The hclk chain's flops that follow another flop, as places to insert
set chain_flops {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  set clock [$inst findITerm CLK]
  if {$scan_input eq "NULL" || $clock eq "NULL" || [dict exists $created [$inst getName]]} {
    continue
  }
  if {![dict exists $leaves [$clock getNet]]} {
    continue
  }
  set source [[$scan_input getNet] getFirstOutput]
  if {$source ne "NULL" && [[$source getInst] findITerm SCD] ne "NULL"} {
    lappend chain_flops $inst
  }
}
puts "eco1: [dict size $leaves] hclk leaves, [llength $chain_flops] hclk chain flops that follow a flop"

proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set inserted 0
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst [dict get $created $name]

  # clock from the nearest leaf with room
  set leaf [nearest_leaf $inst]
  if {$leaf eq ""} {
    error "eco1: no hclk leaf with room for $name"
  }
  connect_pin [$inst findITerm CLK] $leaf
  dict set leaves $leaf [list [lindex [dict get $leaves $leaf] 0] [expr {[lindex [dict get $leaves $leaf] 1] + 1}]]
  dict set touched [$leaf getName] 1

  # Insert the flop ahead of the nearest chain flop: it takes that flop's
  # scan input, and its output becomes that flop's scan input
  set next [nearest $inst $chain_flops]
  set next_input [$next findITerm SCD]
  set scan_net [$next_input getNet]
  connect_pin [$inst findITerm SCE] [[$next findITerm SCE] getNet]
  connect_pin [$inst findITerm SCD] $scan_net
  $next_input disconnect
  connect_pin $next_input [[$inst findITerm Q] getNet]
  dict set touched [$scan_net getName] 1
  dict set touched [[[$next findITerm SCE] getNet] getName] 1
  set chain_flops [lsearch -all -inline -not -exact $chain_flops $next]
  incr inserted
  puts "eco1: $name on [$leaf getName], in the chain ahead of [$next getName]"
}

# Write the chain report with the new flops counted in the hclk chain
set report [open $BUILD_DIR/place/scan_chains.rpt]
set lines [split [string trimright [read $report]] "\n"]
close $report
set out [open $ECO_DIR/scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^(chain \d+ domain ahb flops )(\d+)( .*)$} $line -> head count tail]} {
    set line "$head[expr {$count + $inserted}]$tail"
  }
  puts $out $line
}
close $out

# Repair slew and load on the new and touched nets. The layout's cells and
# untouched nets are held, so that only new cells are sized or added, and
# the new buffers are legalized with the layout locked.
read_all_modes
foreach mode {func capture shift} {
  set_mode $mode
  set_max_transition $ECO_MAX_TRANSITION [current_design]
}
set_mode func
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design {*}$ECO_DESIGN_ARGS -slew_margin 20 -cap_margin 20
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $created $name]} {
    dict set repaired $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $created $name] && ![dict exists $repaired $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
    error "eco1: legalizing the repair moved [$inst getName]"
  }
}
puts "eco1: [dict size $repaired] buffers added by the repair of the new nets"

# Route the touched nets again: wires of every net whose pins changed are
# taken up, the rest of the layout keeps its wiring
global_connect
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $ECO_DIR/drc.rpt -verbose 1
set markers [route_mend]
puts "eco1: $markers markers left"
for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
  set antennas [check_antennas]
  puts "eco1: round $round, $antennas nets break an antenna rule"
  if {!$antennas} {
    break
  }
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  detailed_placement
  detailed_route -output_drc $ECO_DIR/drc.rpt -verbose 1
  set markers [route_mend]
  puts "eco1: $markers markers left"
}

# Time the result in every mode at both corners
extract_parasitics -ext_model_file $EXTRACTION_RULES
set setup [worst_slack -max]
set hold [worst_slack -min]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts "eco1: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $limit_misses limit misses"

filler_placement $FILL_CELLS
global_connect
check_supplies
check_antennas -report_file $ECO_DIR/antenna.rpt

# Count what changed against release 1.0
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $FILL_CELLS} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] location old_master
  if {$old_master ne $master} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $ECO_DIR/eco.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed [llength $eco_remove]"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_routed $rerouted"
puts $report "setup_ns [format %.3f $setup]"
puts $report "hold_ns [format %.3f $hold]"
puts $report "limit_misses $limit_misses"
close $report

check_placement
write_stage eco1/final 1
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $ECO_DIR/final/$DESIGN_NAME.v
