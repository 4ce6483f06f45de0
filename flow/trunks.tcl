# Clock trunks

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $TRUNK_BUFFER]
set tap_master [[ord::get_db] findMaster $TAP_BUFFER]
set spacing [ord::microns_to_dbu $TRUNK_SPACING]
set grid [ord::microns_to_dbu $TAP_GRID]

# Find the channel centres, where trunks run north
set basis [find_macros {^g_basis\\?\[(\d+)\\?\]}]
set phase [find_macros {^g_phase\\?\[(\d+)\\?\]}]
set map [find_macros {^g_map\\?\[(\d+)\\?\]}]
set channels [list \
  [expr {([[[dict get $basis 0] getBBox] xMax] + [[[dict get $phase 0] getBBox] xMin]) / 2}] \
  [expr {([[[dict get $phase 0] getBBox] xMax] + [[[dict get $map 0] getBBox] xMin]) / 2}]]
set path_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $TRUNK_PATH_Y]}]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {value choices} {
  set best [lindex $choices 0]
  foreach choice $choices {
    if {abs($choice - $value) < abs($best - $value)} {
      set best $choice
    }
  }
  return $best
}

# Add a repeater at a point, driven by a net, and return its output net
proc add_repeater {master name x y net} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  lappend ::trunk_cells $name
  return $out
}

# Add repeaters every spacing along a straight run, and return the last net
proc add_run {prefix x0 y0 x1 y1 net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $::spacing)}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set net [add_repeater $::trunk_master ${prefix}_$index [expr {round($x0 + ($x1 - $x0) * $share)}] \
      [expr {round($y0 + ($y1 - $y0) * $share)}] $net]
  }
  return $net
}

# Lay one comb of trunks a domain: a spine from the root mux east along the
# south edge, teeth north up the channels, and a tap buffer at the centre of
# each square of the tap grid that holds sinks. The tree builder then
# builds the leaves below each tap.
set trunk_cells {}
set trunk_nets {}
set taps {}
set tap_domains {}
file mkdir $BUILD_DIR/cts
set report [open $BUILD_DIR/cts/trunks.rpt w]
dict for {domain pin_name} $CLOCK_ROOT_PINS {
  lassign [split $pin_name /] inst_name term_name
  set root_inst [$block findInst $inst_name]
  set root_net [[$root_inst findITerm $term_name] getNet]
  lassign [center_of $root_inst] root_x root_y

  # Group the sinks by the squares of the tap grid
  set groups {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [center_of [$iterm getInst]] x y
    dict lappend groups "[expr {$x / $grid}] [expr {$y / $grid}]" [list $iterm $x $y]
  }

  # Place each tap at the centre of its sinks and pick its tooth
  set tap_list {}
  set spine_end $root_x
  set tooth_ends {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set tooth [expr {$y - $path_y < $spacing / 2 ? "spine" : [nearest $x $channels]}]
    if {$tooth eq "spine"} {
      set spine_end [expr {max($spine_end, $x)}]
    } else {
      set spine_end [expr {max($spine_end, $tooth)}]
      dict set tooth_ends $tooth [expr {max([expr {[dict exists $tooth_ends $tooth] ? [dict get $tooth_ends $tooth] : 0}], $y)}]
    }
    lappend tap_list [list $x $y $tooth [lmap member $members {lindex $member 0}]]
  }

  # Spine: a first repeater beside the root mux, then one every spacing
  set spine {}
  set net [add_repeater $trunk_master clock_spine_${domain}_0 $root_x $root_y $root_net]
  dict set spine $root_x $net
  set x $root_x
  while {$x < $spine_end} {
    set x [expr {min($x + $spacing, $spine_end)}]
    set net [add_repeater $trunk_master clock_spine_${domain}_[dict size $spine] $x $path_y $net]
    dict set spine $x $net
  }

  # Teeth: from the spine repeater nearest each channel, one every spacing
  set teeth {}
  dict for {tooth top} $tooth_ends {
    set start [nearest $tooth [dict keys $spine]]
    set net [dict get $spine $start]
    set nodes {}
    set y $path_y
    set index 0
    while {$y < $top - $spacing / 2} {
      set y [expr {$y + $spacing}]
      set net [add_repeater $trunk_master clock_tooth_${domain}_[expr {$tooth / 1000}]_[incr index] $tooth $y $net]
      dict set nodes $y $net
    }
    dict set teeth $tooth $nodes
  }

  # Taps: from the nearest spine or tooth repeater to the tap point
  set index 0
  foreach tap $tap_list {
    lassign $tap x y tooth sinks
    incr index
    if {$tooth eq "spine" || [dict size [dict get $teeth $tooth]] == 0} {
      set node_x [nearest $x [dict keys $spine]]
      set node_y $path_y
      set net [dict get $spine $node_x]
    } else {
      set nodes [dict get $teeth $tooth]
      set node_x $tooth
      set node_y [nearest $y [dict keys $nodes]]
      set net [dict get $nodes $node_y]
    }
    set net [add_run clock_branch_${domain}_$index $node_x $node_y $x $y $net]
    set tap_net [add_repeater $tap_master clock_tap_${domain}_$index $x $y $net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps [$tap_net getName]
    dict set tap_domains [$tap_net getName] $domain
    puts $report [format "%-5s tap %-22s at %7.1f %7.1f sinks %4d" $domain [$tap_net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks]]
  }
  puts $report [format "%-5s spine to %.1f um, %d teeth, %d taps" $domain [ord::dbu_to_microns $spine_end] \
    [dict size $teeth] [llength $tap_list]]
}
close $report

# Note the nets of the trunk, without the taps, for their routing rule
foreach name $trunk_cells {
  set inst [$block findInst $name]
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
    if {[$net getName] ni $taps} {
      lappend trunk_nets [$net getName]
    }
  }
}
set trunk_nets [lsort -unique $trunk_nets]
global_connect
