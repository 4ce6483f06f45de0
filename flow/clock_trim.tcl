# Clock padding on the routed wires

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage route
set_propagated_clock [all_clocks]

# Time the clock tree on sign-off's extraction of the routed layout
read_spef -corner slow $BUILD_DIR/route/${DESIGN_NAME}_ss_100C_1v60.spef
source [file join [file dirname [info script]] clock_pad.tcl]

set block [ord::get_db_block]
set branch_domains [find_branches]
set branch_drivers [dict keys $branch_domains]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Report every branch as extracted, then add delay cells ahead of each
# branch driver that is still early. A branch that already has one gets
# the new cell behind it, so that only the short net to its driver
# changes. Otherwise the new cell stands at the driver and the trunk span
# is routed again to reach it.
proc write_spreads {file_name} {
  set spreads [measure_branches]
  set targets [domain_targets $spreads]
  set report [open $file_name w]
  puts $report [format "%-24s %-5s %9s %9s %9s %s" branch domain earliest latest target padded]
  dict for {branch spread} $spreads {
    set pads [llength [get_cells -quiet ${branch}_pad*]]
    puts $report [format "%-24s %-5s %9.3f %9.3f %9.3f %d" $branch [dict get $::branch_domains $branch] \
      {*}$spread [dict get $targets [dict get $::branch_domains $branch]] $pads]
  }
  close $report
  list $spreads $targets
}

file mkdir $BUILD_DIR/trim
lassign [write_spreads $BUILD_DIR/trim/before.rpt] spreads targets
remove_fillers
global_route -start_incremental
set added 0
set rerouted {}

# A branch driver with room to spare first takes a smaller cell, which
# delays its branch as a delay cell would and takes less power than the
# driver it replaces. Each size is timed in place on the extracted wires
# and kept while the branch stays inside its room and its output slew under
# BRANCH_SLEW_MAX.
set resized {}
dict for {branch spread} $spreads {
  set branch_inst [$block findInst $branch]
  set master [[$branch_inst getMaster] getName]
  if {$master ne $BRANCH_CELL} {
    continue
  }
  set target [dict get $targets [dict get $branch_domains $branch]]
  if {[pad_room $spread $target $TRIM_BELOW_LATEST 0.0] <= 0} {
    continue
  }
  set kept $master
  foreach smaller $BRANCH_SMALLER_CELLS {
    unset_dont_touch [get_cells [list $branch]]
    replace_cell [get_cells [list $branch]] [get_lib_cells */$smaller]
    set trial [branch_spread $branch]
    set output [get_pins [list $branch/X]]
    if {[pad_room $trial $target $TRIM_BELOW_LATEST 0.0] < 0 || [get_property $output slew_max] > $BRANCH_SLEW_MAX} {
      replace_cell [get_cells [list $branch]] [get_lib_cells */$kept]
      break
    }
    set kept $smaller
    dict set spreads $branch $trial
  }
  set_dont_touch [get_cells [list $branch]]
  if {$kept ne $master} {
    dict set resized $branch $kept
    set input [[$branch_inst findITerm A] getNet]
    lappend rerouted [$input getName] [[[$branch_inst findITerm X] getNet] getName]
  }
}
puts "trim: [dict size $resized] branch drivers resized"
for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
  set padded 0
  dict for {branch spread} $spreads {
    set branch_inst [$block findInst $branch]
    set pin [clock_input_pin $branch_inst]
    set input [[$branch_inst findITerm $pin] getNet]
    set driver [[$input getFirstOutput] getInst]
    set room [pad_room $spread [dict get $targets [dict get $branch_domains $branch]] $TRIM_BELOW_LATEST 0.0]
    foreach {least cell} $TRIM_PAD_CELLS {
      if {$room > $least * $TRIM_PAD_FACTOR} {
        set cells [list $branch]
        if {[string match ${branch}_pad* [$driver getName]]} {
          lappend cells [$driver getName]
        } else {
          lappend rerouted [$input getName]
        }
        unset_dont_touch [get_cells $cells]
        unset_dont_touch [get_nets [$input getName]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/$pin] \
          -buffer_name ${branch}_pad_trim -net_name ${branch}_pad_trim_in
        set pad [[[[$branch_inst findITerm $pin] getNet] getFirstOutput] getInst]
        $pad setLocation {*}[$branch_inst getLocation]
        $pad setPlacementStatus PLACED
        set_dont_touch [get_cells [concat $cells [list [$pad getName]]]]
        set_dont_touch [get_nets [$input getName]]
        incr padded
        break
      }
    }
  }
  incr added $padded
  puts "trim: round $round, $padded delay cells added"
  if {!$padded} {
    break
  }

  # The new cells' nets are a cell apart; time them without wires
  set spreads [measure_branches]
  set targets [domain_targets $spreads]
}

# Pad the leaves that stay early inside a branch. tck clocks all three
# trees in shift, so its skew runs from the earliest leaf of one tree to
# the latest sink of another, and a branch whose latest sink is near that
# latest cannot take a cell for its early leaves. A leaf driver or gate copy
# whose earliest sink is more than LEAF_TRIM_BELOW under the latest sink of
# all domains takes the least delay cell that brings it there, ahead of its
# input, while its own latest sink stays LEAF_TRIM_MARGIN under that latest
# with the cell's delay taken TRIM_PAD_FACTOR times. A padded leaf loads its
# branch less than the leaf did, so its unpadded neighbours come earlier:
# the leaves are measured and padded again, up to TRIM_ROUNDS times.
proc leaf_spread {leaf} {
  set earliest ""
  set latest ""
  foreach iterm [[clock_output_net $leaf] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || (![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential])} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $::PAD_SCENE -digits 4 [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]}
    if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
      set earliest [expr {$earliest eq "" ? $late : min($earliest, $late)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
  }
  list $earliest $latest
}
set latest_all [tcl::mathfunc::max {*}[lmap spread [dict values $spreads] {lindex $spread 1}]]
set leaf_report [open $BUILD_DIR/trim/leaves.rpt w]
puts $leaf_report [format "%-56s %9s %9s %9s %s" leaf earliest latest need cell]
# The tree cells below the root muxes, and not the port buffers or
# controllers ahead of them, whose sinks are the controllers' own
set tree_cells {}
foreach root_pin [dict values $CLOCK_ROOT_PINS] {
  set nets [list [clock_output_net [$block findInst [lindex [split $root_pin /] 0]]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$|__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
        lappend tree_cells $inst
        lappend nets [clock_output_net $inst]
      }
    }
  }
}
set leaf_pads 0
set leaf_resizes 0
set padded_leaves {}
set leaf_of {}
for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
  set round_pads 0
  foreach inst $tree_cells {
    set name [$inst getName]
    if {[dict exists $branch_domains $name] || [regexp {_pad(_trim)?\d*$} $name] || $name in $padded_leaves} {
      continue
    }
    set output [clock_output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    lassign [leaf_spread $inst] earliest latest
    if {$earliest eq ""} {
      continue
    }
    set need [expr {$latest_all - $LEAF_TRIM_BELOW - $earliest}]
    if {$need <= 0} {
      continue
    }

    # An early leaf driver first takes a smaller cell, as a branch driver
    # does, while its latest sink keeps the margin and its output slew stays
    # under LEAF_SLEW_MAX
    set master [[$inst getMaster] getName]
    if {[dict exists $LEAF_SMALLER_CELLS $master] && ![dict exists $resized $name]} {
      set out_pin [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
      set kept $master
      unset_dont_touch [get_cells [list $name]]
      foreach smaller [dict get $LEAF_SMALLER_CELLS $master] {
        replace_cell [get_cells [list $name]] [get_lib_cells */$smaller]
        lassign [leaf_spread $inst] trial_earliest trial_latest
        if {$trial_latest > $latest_all - $LEAF_TRIM_MARGIN || [get_property [get_pins [list $name/$out_pin]] slew_max] > $LEAF_SLEW_MAX} {
          replace_cell [get_cells [list $name]] [get_lib_cells */$kept]
          break
        }
        set kept $smaller
        set earliest $trial_earliest
        set latest $trial_latest
      }
      set_dont_touch [get_cells [list $name]]
      if {$kept ne $master} {
        dict set resized $name $kept
        lappend rerouted [[[$inst findITerm [clock_input_pin $inst]] getNet] getName] [[clock_output_net $inst] getName]
        incr leaf_resizes
        incr round_pads
        puts $leaf_report [format "%-56s %9.3f %9.3f %9.3f %s" $name $earliest $latest $need $kept]
      }
      set need [expr {$latest_all - $LEAF_TRIM_BELOW - $earliest}]
      if {$need <= 0} {
        continue
      }
    }
    set chosen ""
    foreach {least cell} [lsort -real -index 0 -stride 2 $PAD_CELLS] {
      if {$latest + $least * $TRIM_PAD_FACTOR > $latest_all - $LEAF_TRIM_MARGIN} {
        break
      }
      set chosen $cell
      if {$least >= $need} {
        break
      }
    }
    puts $leaf_report [format "%-56s %9.3f %9.3f %9.3f %s" $name $earliest $latest $need [expr {$chosen eq "" ? "none" : $chosen}]]
    if {$chosen eq ""} {
      continue
    }
    set pin [clock_input_pin $inst]
    set input [[$inst findITerm $pin] getNet]
    lappend rerouted [$input getName]
    unset_dont_touch [get_cells [list $name]]
    unset_dont_touch [get_nets [list [$input getName]]]
    # Named apart from the leaf, whose name may hold escaped brackets
    insert_buffer -buffer_cell $chosen -load_pins [get_pins [list $name/$pin]] \
      -buffer_name clock_leaf_pad -net_name clock_leaf_pad_in
    set pad [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    dict set leaf_of [$pad getName] $name
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set_dont_touch [get_cells [list $name [$pad getName]]]
    set_dont_touch [get_nets [list [$input getName]]]
    incr leaf_pads
    incr round_pads
    lappend padded_leaves $name
  }
  puts "trim: leaf round $round, $round_pads leaves padded"
  if {!$round_pads} {
    break
  }
}
close $leaf_report
puts [format "trim: %d leaves padded, %d leaf drivers resized, latest sink of all %.3f ns" $leaf_pads $leaf_resizes $latest_all]
incr added $leaf_pads

# Legalize only the new cells, then route their nets
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $resized $name]} {
      set now [lreplace $now 1 1 [lindex [dict get $before $name] 1]]
    }
    if {[dict get $before $name] ne $now} {
      incr moved
    }
    continue
  }

  # A delay cell placed away from its branch driver would drive a wire
  if {[dict exists $leaf_of $name]} {
    set branch_inst [$block findInst [dict get $leaf_of $name]]
  } elseif {[regexp {_pad_trim\d*$} $name]} {
    set branch_inst [$block findInst [regsub {_pad_trim\d*$} $name ""]]
  } else {
    continue
  }
  set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex [$branch_inst getLocation] 0])
    + abs([lindex [$inst getLocation] 1] - [lindex [$branch_inst getLocation] 1])}]
  if {$distance > [ord::microns_to_dbu $TRIM_MOVE_MAX]} {
    error "trim: $name stands [ord::dbu_to_microns $distance] um from its branch driver"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$moved} {
  error "trim: $moved cells of the routed layout moved"
}
foreach net_name [lsort -unique $rerouted] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "trim: [llength [lsort -unique $rerouted]] trunk spans routed again"
puts "trim: $added delay cells added in all"
global_route -end_incremental
if {$added} {
  detailed_route -output_drc $BUILD_DIR/trim/drc.rpt -verbose 1
  set markers [route_mend]
  puts "trim: $markers markers left"
  if {$markers} {
    error "trim: $markers router markers left"
  }
}
filler_placement $FILL_CELLS
global_connect
check_supplies
set antennas [check_antennas -report_file $BUILD_DIR/trim/antenna.rpt]
if {$antennas} {
  error "trim: $antennas nets break an antenna rule"
}

write_stage trim 1
