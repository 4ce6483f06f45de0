# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Find the region edges from the first macro of each column: the corner
# below the basis column, channel A up to the middle of the phase column,
# channel B up to the map column, and the east column beyond
set basis_box [[dict get [find_macros {^g_basis\\?\[(\d+)\\?\]}] 0] getBBox]
set phase_box [[dict get [find_macros {^g_phase\\?\[(\d+)\\?\]}] 0] getBBox]
set map_box [[dict get [find_macros {^g_map\\?\[(\d+)\\?\]}] 0] getBBox]
set corner_east [$basis_box xMax]
set corner_north [$basis_box yMin]
set channel_a_east [expr {([$phase_box xMin] + [$phase_box xMax]) / 2}]
set channel_b_east [$map_box xMin]

set region_spans [dict create corner [list [[[ord::get_db_block] getCoreArea] xMin] $corner_east] \
  a [list $corner_east $channel_a_east] b [list $channel_a_east $channel_b_east] \
  east [list $channel_b_east [[[ord::get_db_block] getCoreArea] xMax]]]

proc spare_region {x y} {
  if {$x < $::corner_east && $y < $::corner_north} {
    return corner
  } elseif {$x < $::channel_a_east} {
    return a
  } elseif {$x < $::channel_b_east} {
    return b
  }
  return east
}

# Sort the registers on each domain's clock root, directly or behind a
# clock gate, by region
set registers {}
set root_nets {}
dict for {domain pin_name} $CLOCK_ROOT_PINS {
  lassign [split $pin_name /] inst_name term_name
  set root_net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  dict set root_nets $domain $root_net
  set iterms [$root_net getITerms]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
      lappend iterms {*}[[[$inst findITerm GCLK] getNet] getITerms]
    }
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [regexp $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend registers "[spare_region $x $y] $domain" [list $x $y $inst]
  }
}

# Add one group at a point: a tie cell, the gates and the flops. Inputs go
# to the tie cell's low output, resets and sets to its high output, and
# clock pins to the domain's root, where the tree builder finds them. The
# flops are scan flops on scan_en, each with an output net of its own, and
# their scan inputs wait on the tie until the chains are stitched.
set tie_master [$db findMaster $SPARE_TIE]
set scan_enable [[$block findBTerm scan_en] getNet]
proc add_spare_group {name x y root_net} {
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $::block ${name}_low]
  set high [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  foreach {master_name count} $::SPARE_CELLS {
    set master [$::db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__(.*)_\d+$} $master_name {\1} kind
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $::block $master ${name}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK {$iterm connect $root_net}
          RESET_B - SET_B {$iterm connect $high}
          SCE {$iterm connect $::scan_enable}
          default {$iterm connect $low}
        }
      }
      if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $::block ${name}_${kind}_${index}_q]
      }
      lappend cells $inst
    }
  }
  return $cells
}

# Place each channel's groups of a domain among its registers: the
# registers are cut by height into one slice a group, and each group
# starts at the register nearest the middle of its slice
set gates {}
set group_count 0
file mkdir $BUILD_DIR/place
set report [open $BUILD_DIR/place/spares.rpt w]
foreach {region domain count} $SPARE_GROUPS {
  # A region that holds none of the domain's registers takes the
  # domain's registers nearest to it, so that each group still serves its
  # domain on its side of the phase column
  if {[dict exists $registers "$region $domain"]} {
    set members [dict get $registers "$region $domain"]
  } else {
    lassign [dict get $region_spans $region] west east
    set nearest {}
    dict for {key found} $registers {
      if {[lindex $key 1] ne $domain} {
        continue
      }
      foreach member $found {
        set x [lindex $member 0]
        lappend nearest [list [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}] $member]
      }
    }
    if {![llength $nearest]} {
      error "spares: no $domain registers"
    }
    set members [lmap item [lrange [lsort -integer -index 0 $nearest] 0 [expr {$SPARE_NEAREST - 1}]] {lindex $item 1}]
    puts "spares: no $domain registers in region $region, the nearest [llength $members] taken"
  }
  set members [lsort -integer -index 1 $members]
  for {set group 1} {$group <= $count} {incr group} {
    set slice [lrange $members [expr {[llength $members] * ($group - 1) / $count}] \
      [expr {[llength $members] * $group / $count - 1}]]
    set middle_x [lindex [lsort -integer [lmap member $slice {lindex $member 0}]] [expr {[llength $slice] / 2}]]
    set middle_y [lindex $slice [expr {[llength $slice] / 2}] 1]
    set anchor [lindex [lsort -real -index 0 [lmap member $slice {
      list [expr {hypot([lindex $member 0] - $middle_x, [lindex $member 1] - $middle_y)}] [lindex $member 2]
    }]] 0 1]
    lassign [$anchor getLocation] x y

    set name ${SPARE_PREFIX}_${region}_${domain}_$group
    set cells [add_spare_group $name $x $y [dict get $root_nets $domain]]
    foreach inst $cells {
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend gates [$inst getName]
      }
    }
    puts $report [format "%-20s %-6s %-5s %8.1f %8.1f %3d cells, %4d %s registers in the slice" $name $region $domain \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] [llength $slice] $domain]
    incr group_count
  }
}
close $report

# Join the supplies now, since a dont_touch cell refuses new connections.
# The flops stay free, so that the chain stitching can move their scan
# inputs and the tree builder their clock pins.
global_connect
set_dont_touch [get_cells $gates]
puts "spares: $group_count groups, [llength $gates] gates and tie cells held"
