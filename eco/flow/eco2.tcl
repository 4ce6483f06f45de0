# Metal-only ECO on release 1.2's routed database

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set step [expr {[info exists ::env(ECO2_STEP)] ? $::env(ECO2_STEP) : "route"}]
set ECO_DIR $BUILD_DIR/eco2/final

# Time the ECO's database on the parasitics extracted from its DEF, in
# every mode at both corners, beside release 1.2's figures
if {$step eq "timing"} {
  read_stage eco2/final
  read_all_modes
  read_extracted eco2/final
  source [file join [file dirname [info script]] timing_report.tcl]
  write_timing_report $ECO_DIR/timing.rpt

  set release {}
  set handle [open $BUILD_DIR/final/summary.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set release "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
  }
  close $handle

  set summary [open $ECO_DIR/summary.rpt.partial w]
  set table [open $ECO_DIR/timing.rpt a]
  puts $table ""
  puts $table [format "%-14s %-14s %10s %10s %10s" scene figure "release" eco2 change]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set figures [list \
      setup_ns [worst_slack -max -scene $scene] setup_tns_ns [total_negative_slack -max -scene $scene] \
      hold_ns [worst_slack -min -scene $scene] hold_tns_ns [total_negative_slack -min -scene $scene]]
    foreach {figure value} $figures {
      puts $summary "$name $figure [format %.3f $value]"
      if {![dict exists $release "$name $figure"]} {
        error "eco2: release 1.2's summary has no $figure for $name"
      }
      set before [dict get $release "$name $figure"]
      set value [format %.3f $value]
      puts $table [format "%-14s %-14s %10.3f %10.3f %+10.3f" $name $figure $before $value \
        [expr {round(($value - $before) * 1000) / 1000.0}]]
    }
  }

  # Give the worst paths through each net whose pins changed, over every
  # scene, leaving out the spares' tie nets
  puts $table ""
  puts $table [format "%-40s %10s %10s" "net with changed pins" setup_ns hold_ns]
  set handle [open $ECO_DIR/edited_nets.txt]
  set edited [split [string trim [read $handle]] "\n"]
  close $handle
  foreach net_name $edited {
    set net [get_nets -quiet $net_name]
    if {![llength $net]} {
      error "eco2: the timer finds no net $net_name"
    }
    if {[string match ${SPARE_PREFIX}_*_low $net_name] || [string match ${SPARE_PREFIX}_*_high $net_name]} {
      continue
    }
    set slacks {}
    foreach delay {max min} {
      lappend slacks [path_slack [find_timing_paths -through $net -path_delay $delay -sort_by_slack]]
    }
    puts $table [format "%-40s %10s %10s" [string map {\\ ""} $net_name] {*}$slacks]
  }
  close $table
  close $summary
  file rename -force $ECO_DIR/summary.rpt.partial $ECO_DIR/summary.rpt
  exit
}

read_stage final
set block [ord::get_db_block]
file mkdir $ECO_DIR

# Read the patch
set patch_file [expr {[info exists ::env(ECO2_PATCH)] ? $::env(ECO2_PATCH) : "$BUILD_DIR/eco2/patch/patch.tcl"}]
source $patch_file
foreach name {ECO_NEW_NETS ECO_CONNECT ECO_DISCONNECT ECO_SPARES} {
  if {![info exists $name]} {
    error "eco2: $patch_file sets no $name"
  }
}
puts "eco2: patch $patch_file, [llength $ECO_NEW_NETS] new nets, [llength $ECO_CONNECT] pins to connect,\
  [llength $ECO_DISCONNECT] to disconnect, [llength $ECO_SPARES] spares"

# Names from the netlist carry brackets that the database escapes
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco2: no $kind $name in the database"
  }
  return $object
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_object Inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# Lift dont_touch from a net or cell for one edit, since either refuses a
# change of connection
proc with_free {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Note every cell's place, orientation, master and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
puts "eco2: [dict size $before] cells in release 1.2"

# Lock every cell, so that nothing in routing or antenna repair can move one
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Note the congestion markers that release 1.2's global route left in the
# database, since an incremental route that adds none reports those again
proc congestion_markers {} {
  set markers {}
  set category [$::block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return $markers
  }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      dict set markers "[$kind getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" [$marker getComment]
    }
  }
  return $markers
}
set release_congestion [congestion_markers]

foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion {*}$GLOBAL_ROUTE_ARGS

# Free the spares that the patch uses
set spares {}
foreach name $ECO_SPARES {
  set inst [find_object Inst $name]
  if {![string match ${SPARE_PREFIX}_* [$inst getName]]} {
    error "eco2: $name is listed as a spare but is not one"
  }
  $inst setDoNotTouch 0
  dict set spares [$inst getName] 1
}

# Create the new nets
set touched {}
foreach name $ECO_NEW_NETS {
  if {[$block findNet $name] ne "NULL"} {
    error "eco2: new net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

# Take the replaced drivers off their nets
foreach entry $ECO_DISCONNECT {
  lassign $entry inst_name pin_name
  set iterm [find_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco2: $inst_name/$pin_name is on no net"
  }
  dict set touched [$net getName] 1
  with_free [list $net [$iterm getInst]] {
    $iterm disconnect
  }
}

# Move each pin of the patch to its net
set edited_pins 0
foreach entry $ECO_CONNECT {
  lassign $entry inst_name pin_name net_name
  set iterm [find_pin $inst_name $pin_name]
  set inst [$iterm getInst]
  if {[string match ${SPARE_PREFIX}_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    error "eco2: the patch connects $inst_name/$pin_name, but ECO_SPARES does not list $inst_name"
  }
  set net [find_object Net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  with_free [list $old $net $inst] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  dict set touched [$net getName] 1
  incr edited_pins
}

# Remove the nets that the patch leaves without pins
set emptied {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    lappend emptied $name
    odb::dbNet_destroy $net
  }
}

# Stop on a touched net with loads and no driver or with two drivers, and
# on a new net that drives nothing
set faults {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers) || ($name in $ECO_NEW_NETS && !$loads)} {
    lappend faults "$name ($drivers drivers, $loads loads)"
  }
}
if {[llength $faults]} {
  error "eco2: the patch leaves [llength $faults] nets badly driven: [lrange $faults 0 9]"
}
puts "eco2: $edited_pins pins moved, [dict size $touched] nets with changed pins,\
  [llength $emptied] nets emptied and removed"

# Take up the wires of exactly the nets whose pins changed
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set edited_file [open $ECO_DIR/edited_nets.txt w]
puts $edited_file [join [lsort [dict keys $touched]] "\n"]
close $edited_file
puts "eco2: wires of $unrouted nets taken up"

# Route globally and stop on any new overflow
global_route -end_incremental
set overflow 0
dict for {place comment} [congestion_markers] {
  if {[dict exists $release_congestion $place] && [dict get $release_congestion $place] eq $comment} {
    continue
  }
  if {![regexp {capacity:(\d+) usage:(\d+)} $comment match capacity usage]} {
    error "eco2: unread congestion marker $place, $comment"
  }
  incr overflow [expr {max(0, $usage - $capacity)}]
}
if {$overflow} {
  error "eco2: $overflow tracks over capacity after global routing, beyond release 1.2's"
}
puts "eco2: no global routing overflow beyond release 1.2's [dict size $release_congestion] congestion markers"

# Route in detail on met1 to met4. Bridges alone mend antennas here, since
# the router would otherwise add repeaters or diodes on the base layers.
route_bridged -output_drc $ECO_DIR/drc_route.rpt -verbose 1 \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
set markers [route_mend]
if {$markers} {
  error "eco2: $markers router markers left"
}
puts "eco2: no router markers left"

# Mend antennas by layer jumps alone: first with bridges, then by routing
# the nets that still break a rule on met3 and met4
set lifted {}
for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
  set antenna_file $ECO_DIR/antenna_round_$round.rpt
  set antennas [check_antennas -report_file $antenna_file]
  puts "eco2: antenna round $round, $antennas nets break a rule"
  if {!$antennas} {
    break
  }
  if {$round == 1} {
    repair_antennas $ANTENNA_DIODE -jumper_only -ratio_margin $ANTENNA_MARGIN
  } else {
    set handle [open $antenna_file]
    set matches [regexp -all -inline -line {^Net:\s+(\S+)} [read $handle]]
    close $handle
    set names [lsort -unique [lmap {match name} $matches {set name}]]
    if {![llength $names]} {
      error "eco2: no net names in $antenna_file"
    }
    global_route -start_incremental -allow_congestion {*}$GLOBAL_ROUTE_ARGS
    foreach name $names {
      set net [find_object Net $name]
      net_layers [$net getName] met3-met4
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend lifted [$net getName]
    }
    global_route -end_incremental
    route_bridged -output_drc $ECO_DIR/drc_route.rpt -verbose 1 \
      -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  }
  set markers [route_mend]
  if {$markers} {
    error "eco2: $markers router markers left after antenna round $round"
  }
}
if {$antennas} {
  error "eco2: $antennas nets still break an antenna rule"
}
check_antennas -report_file $ECO_DIR/antenna.rpt

# Count what the router's checker finds against release 1.2, whose
# database carries markers of its own at the SRAM supply pins
detailed_route -check_only -output_drc $ECO_DIR/drc.rpt
proc read_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -inline {violation type: [^\n]*\n[^\n]*\n[^\n]*} $text]
}
set release_markers [read_markers $BUILD_DIR/final/drc.rpt]
set new_markers [lmap marker [read_markers $ECO_DIR/drc.rpt] {
  expr {$marker in $release_markers ? [continue] : $marker}
}]
if {[llength $new_markers]} {
  puts [join [lrange $new_markers 0 4] "\n"]
  error "eco2: [llength $new_markers] router markers that release 1.2 does not have"
}
puts "eco2: the checker finds no marker beyond release 1.2's [llength $release_markers]"

# Put the cells back to their status and stop on any cell change
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] location orient master status
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[dict exists $present $name] ? [continue] : $name}}]]
puts "eco2: cells added $added, removed $removed, resized $resized, moved $moved"
if {$added || $removed || $resized || $moved} {
  error "eco2: the layout's cells changed"
}

# Write the database, DEF and netlist
write_stage eco2/final 1
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $ECO_DIR/$DESIGN_NAME.v

# Write the used spares with the nets that they now join
set used_file [open $ECO_DIR/spares_used.txt w]
foreach name [lsort [dict keys $spares]] {
  set pins {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[string map {\\ {}} [$net getName]]"
    }
  }
  puts $used_file "$name connected by the patch: [join $pins {, }]"
}
close $used_file

set report [open $ECO_DIR/eco.rpt w]
puts $report "patch $patch_file"
puts $report "spares_used [dict size $spares]"
puts $report "pins_moved $edited_pins"
puts $report "nets_edited [dict size $touched]"
puts $report "nets_emptied [llength $emptied]"
puts $report "nets_lifted_for_antennas [llength $lifted]"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "router_markers $markers"
puts $report "antenna_nets $antennas"
close $report
