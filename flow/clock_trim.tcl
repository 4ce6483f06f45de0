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
set branch_drivers {}
set branch_domains {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_branch_([a-z]+)_\d+$} [$inst getName] -> domain]} {
    lappend branch_drivers [$inst getName]
    dict set branch_domains [$inst getName] $domain
  }
}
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
# Never route again the span that carries a domain's latest branch
set held_spans {}
dict for {domain target} $targets {
  set latest_branch ""
  dict for {branch spread} $spreads {
    if {[dict get $branch_domains $branch] eq $domain
        && ($latest_branch eq "" || [lindex $spread 1] > [lindex [dict get $spreads $latest_branch] 1])} {
      set latest_branch $branch
    }
  }
  set net [[[$block findInst $latest_branch] findITerm A] getNet]
  while {[string match ${latest_branch}_pad* [[[$net getFirstOutput] getInst] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  lappend held_spans [$net getName]
}

for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
  set padded 0
  dict for {branch spread} $spreads {
    set branch_inst [$block findInst $branch]
    set input [[$branch_inst findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    set room [pad_room $spread [dict get $targets [dict get $branch_domains $branch]] $TRIM_BELOW_LATEST 0.0]
    foreach {least cell} $PAD_CELLS {
      if {$room > $least * $TRIM_PAD_FACTOR} {
        set cells [list $branch]
        if {[string match ${branch}_pad* [$driver getName]]} {
          lappend cells [$driver getName]
        } elseif {[$input getName] in $held_spans} {
          break
        } else {
          lappend rerouted [$input getName]
        }
        unset_dont_touch [get_cells $cells]
        unset_dont_touch [get_nets [$input getName]]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/A] \
          -buffer_name ${branch}_pad_trim -net_name ${branch}_pad_trim_in
        set pad [[[[$branch_inst findITerm A] getNet] getFirstOutput] getInst]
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

# Balance tck over the three trees in shift by delay cells on its branch
# into each early root mux. The functional clock takes the other mux input,
# so the functional insertion does not move.
read_all_modes
read_spef -corner shift_slow $BUILD_DIR/route/${DESIGN_NAME}_ss_100C_1v60.spef
set TCK_SCENE shift_slow

proc tree_sinks {inst} {
  set nets [list [[$inst findITerm X] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Late arrival of tck's rising edge at a pin in shift, derates included
proc tck_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::TCK_SCENE -digits 4 [get_pins $pin]}
  set late ""
  foreach {match value} [regexp -all -inline {\(tck \^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  return $late
}

# Skew of tck over all trees once each tree moves by its offset
proc tck_skew {spans offsets} {
  set earliest ""
  set latest ""
  dict for {domain span} $spans {
    lassign $span early late
    set offset [dict get $offsets $domain]
    set early [expr {$early + $offset}]
    set late [expr {$late + $offset}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  list [expr {$latest - $earliest}] $latest
}

set spans {}
set mux_pins {}
set offsets {}
dict for {domain pin_name} $CLOCK_ROOT_PINS {
  set mux [$block findInst [lindex [split $pin_name /] 0]]
  set arrivals {}
  foreach pin [tree_sinks $mux] {
    set late [tck_arrival $pin]
    if {$late eq ""} {
      error "trim: $pin has no tck arrival in shift"
    }
    lappend arrivals $late
  }
  dict set spans $domain [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  dict set mux_pins $domain "[$mux getName]/[lindex [split $pin_name /] 1]"
  dict set offsets $domain 0.0
}
lassign [tck_skew $spans $offsets] skew latest
set report [open $BUILD_DIR/trim/tck.rpt w]
puts $report [format "%-5s %9s %9s %9s  %s" tree earliest latest offset cells]
puts "trim: tck in shift [format %.3f $skew] ns over the trees before balancing, latest [format %.3f $latest] ns"

# Find the mux input that tck reaches, through the match buffer or not
proc tck_input {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "tck"} {
        return $iterm
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_input [[$driver getInst] findITerm A]
      if {$driver_input eq "NULL"} {
        break
      }
      set net [$driver_input getNet]
    }
  }
  error "trim: no tck input found on [$mux getName]"
}

# Put one delay cell ahead of a mux's tck input, standing at the mux, and
# take it out again
proc add_tck_cell {domain master_name index} {
  set mux_pin [dict get $::mux_pins $domain]
  set mux [[ord::get_db_block] findInst [lindex [split $mux_pin /] 0]]
  set input [tck_input $mux]
  set pin "[$mux getName]/[[$input getMTerm] getName]"
  set net_name [[$input getNet] getName]
  unset_dont_touch [get_cells [$mux getName]]
  unset_dont_touch [get_nets $net_name]
  insert_buffer -buffer_cell $master_name -load_pins [get_pins $pin] \
    -buffer_name tck_balance_${domain}_$index -net_name tck_balance_${domain}_${index}_out
  set cell [[[$input getNet] getFirstOutput] getInst]
  $cell setLocation {*}[$mux getLocation]
  $cell setPlacementStatus PLACED
  return [list $cell $net_name]
}
proc remove_tck_cell {cell} {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$cell findITerm X]]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# Pad each early tree with the cell that leaves the least skew, one at a
# time, while a cell still takes some off
set tck_cells {}
set index 0
for {set round 1} {$round <= $TRIM_ROUNDS} {incr round} {
  set improved 0
  dict for {domain span} $spans {
    set mux_out [dict get $mux_pins $domain]
    set base [tck_arrival $mux_out]
    set best_skew $skew
    set best_cell ""
    foreach master_name $TCK_BALANCE_CELLS {
      lassign [add_tck_cell $domain $master_name [incr index]] cell net_name
      set moved [expr {[tck_arrival $mux_out] - $base}]
      set trial [dict replace $offsets $domain [expr {[dict get $offsets $domain] + $moved}]]
      lassign [tck_skew $spans $trial] trial_skew trial_latest
      remove_tck_cell $cell
      if {$trial_skew < $best_skew - 0.005 && $trial_latest <= $latest + $TCK_LATEST_RISE} {
        set best_skew $trial_skew
        set best_cell $master_name
      }
    }
    if {$best_cell ne ""} {
      lassign [add_tck_cell $domain $best_cell [incr index]] cell net_name
      dict set offsets $domain [expr {[dict get $offsets $domain] + [tck_arrival $mux_out] - $base}]
      lassign [tck_skew $spans $offsets] skew latest_now
      set_dont_touch [get_cells [$cell getName]]
      lappend tck_cells [$cell getName]
      lappend rerouted $net_name
      set improved 1
      puts [format "trim: tck into the %s root takes %s, skew %.3f ns" $domain $best_cell $skew]
    }
  }
  if {!$improved} {
    break
  }
}
dict for {domain span} $spans {
  set cells [lsearch -all -inline -glob $tck_cells tck_balance_${domain}_*]
  puts $report [format "%-5s %9.3f %9.3f %9.3f  %s" $domain {*}$span [dict get $offsets $domain] [join $cells]]
}
lassign [tck_skew $spans $offsets] skew latest
puts $report [format "skew %.3f latest %.3f (estimated from each root's shift)" $skew $latest]
close $report
puts "trim: tck in shift [format %.3f $skew] ns over the trees after [llength $tck_cells] delay cells"
incr added [llength $tck_cells]
set_mode func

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
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr moved
    }
    continue
  }

  # A delay cell placed away from its branch driver would drive a wire
  if {[regexp {^tck_balance_(\w+?)_\d+$} $name -> domain]} {
    set branch_inst [$block findInst [lindex [split [dict get $mux_pins $domain] /] 0]]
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
