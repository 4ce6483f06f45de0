# Balance of tck over the trees, and delay cells for early leaves

set TCK_SCENE shift_slow

# Walk from a root mux through buffers, inverters and delay cells to the
# registers and macros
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
      if {[regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$|__sdlclkp_\d+$} [$master getName]]} {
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
  error "tck balance: no tck input found on [$mux getName]"
}

# Put one delay cell ahead of a mux's tck input, standing at the mux, and
# take it out again
proc add_tck_cell {mux domain master_name name} {
  set input [tck_input $mux]
  set net_name [[$input getNet] getName]
  unset_dont_touch [get_cells [$mux getName]]
  unset_dont_touch [get_nets $net_name]
  insert_buffer -buffer_cell $master_name -load_pins [get_pins "[$mux getName]/[[$input getMTerm] getName]"] \
    -buffer_name $name -net_name ${name}_out
  set cell [[[$input getNet] getFirstOutput] getInst]
  $cell setLocation {*}[$mux getLocation]
  $cell setPlacementStatus PLACED
  return $cell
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

# Measure each tree in shift on the present parasitics, then pad the early
# trees one cell at a time with the cell that leaves the least skew, while
# a padded tree's latest sink passes the latest of all by no more than the
# allowed rise.
# Returns the cells added.
proc balance_tck {report_file prefix} {
  set block [ord::get_db_block]
  set_mode shift
  set spans {}
  set muxes {}
  set offsets {}
  dict for {domain pin_name} $::CLOCK_ROOT_PINS {
    set mux [$block findInst [lindex [split $pin_name /] 0]]
    set arrivals {}
    foreach pin [tree_sinks $mux] {
      set late [tck_arrival $pin]
      if {$late eq ""} {
        error "$prefix: $pin has no tck arrival in shift"
      }
      lappend arrivals $late
    }
    dict set spans $domain [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    dict set muxes $domain $mux
    dict set offsets $domain 0.0
  }
  lassign [tck_skew $spans $offsets] skew latest
  puts "$prefix: tck in shift [format %.3f $skew] ns over the trees, latest [format %.3f $latest] ns"

  set cells {}
  set index 0
  for {set round 1} {$round <= $::TRIM_ROUNDS} {incr round} {
    set improved 0
    dict for {domain span} $spans {
      set mux [dict get $muxes $domain]
      set mux_out "[$mux getName]/X"
      set base [tck_arrival $mux_out]
      set best_skew $skew
      set best_cell ""
      foreach master_name $::TCK_BALANCE_CELLS {
        set cell [add_tck_cell $mux $domain $master_name tck_trial]
        set moved [expr {[tck_arrival $mux_out] - $base}]
        remove_tck_cell $cell
        set trial [dict replace $offsets $domain [expr {[dict get $offsets $domain] + $moved}]]
        set trial_skew [lindex [tck_skew $spans $trial] 0]
        set tree_latest [expr {[lindex $span 1] + [dict get $trial $domain]}]
        if {$trial_skew < $best_skew - 0.005 && $tree_latest <= $latest + $::TCK_LATEST_RISE} {
          set best_skew $trial_skew
          set best_cell $master_name
        }
      }
      if {$best_cell ne ""} {
        set cell [add_tck_cell $mux $domain $best_cell tck_balance_${domain}_[incr index]]
        dict set offsets $domain [expr {[dict get $offsets $domain] + [tck_arrival $mux_out] - $base}]
        set skew [lindex [tck_skew $spans $offsets] 0]
        set_dont_touch [get_cells [$cell getName]]
        lappend cells [$cell getName]
        set improved 1
        puts [format "%s: tck into the %s root takes %s, skew %.3f ns" $prefix $domain $best_cell $skew]
      }
    }
    if {!$improved} {
      break
    }
  }

  set report [open $report_file w]
  puts $report [format "%-5s %9s %9s %9s  %s" tree earliest latest offset cells]
  dict for {domain span} $spans {
    set padded [lsearch -all -inline -glob $cells tck_balance_${domain}_*]
    puts $report [format "%-5s %9.3f %9.3f %9.3f  %s" $domain {*}$span [dict get $offsets $domain] [join $padded]]
  }
  lassign [tck_skew $spans $offsets] skew latest
  puts $report [format "skew %.3f latest %.3f (estimated from each root's shift)" $skew $latest]
  close $report
  puts "$prefix: tck in shift [format %.3f $skew] ns over the trees after [llength $cells] delay cells"
  set_mode func
  return $cells
}

# Late arrival of the domain clock's rising edge at a pin in func
proc func_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene $::SKEW_SCENE -digits 4 [get_pins $pin]}
  set late ""
  foreach {match value} [regexp -all -inline "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text] {
    if {$late eq "" || $value > $late} {
      set late $value
    }
  }
  return $late
}

# The leaf drivers and gate copies of a tree, each with the pins of the
# registers and macros that it clocks
proc tree_leaves {mux} {
  set nets [list [[$mux findITerm X] getNet]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$|__sdlclkp_\d+$} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins]} {
      dict set leaves [[$net getFirstOutput] getInst] $pins
    }
  }
  return $leaves
}

# Pad the leaves that the extracted layout shows early: a leaf whose
# earliest register is more than SKEW_GOAL before its domain's latest in
# func, or more than TCK_SKEW_GOAL before the latest of all trees on tck in
# shift, takes the least delay cell of PAD_CELLS that brings it there,
# ahead of its input, while its own latest register stays under its
# domain's latest in func and SKEW_PAD_MARGIN under the latest on tck, with
# the cell's delay raised by a quarter.
# Returns the number of leaves padded.
proc pad_early_leaves {report_file prefix} {
  set block [ord::get_db_block]
  set clocks {smp clk_smp core clk_core ahb hclk}
  set entries {}
  set domain_latest {}
  set tck_latest ""
  set trees {}
  dict for {domain pin_name} $::CLOCK_ROOT_PINS {
    dict set trees $domain [tree_leaves [$block findInst [lindex [split $pin_name /] 0]]]
  }
  set func_arrivals {}
  set_mode func
  dict for {domain leaves} $trees {
    dict for {leaf pins} $leaves {
      foreach pin $pins {
        set late [func_arrival $pin [dict get $clocks $domain]]
        if {$late eq ""} {
          error "$prefix: $pin has no [dict get $clocks $domain] arrival in func"
        }
        dict set func_arrivals $pin $late
      }
    }
  }
  set tck_arrivals {}
  set_mode shift
  dict for {domain leaves} $trees {
    dict for {leaf pins} $leaves {
      foreach pin $pins {
        set late [tck_arrival $pin]
        if {$late eq ""} {
          set_mode func
          error "$prefix: $pin has no tck arrival in shift"
        }
        dict set tck_arrivals $pin $late
      }
    }
  }
  dict for {domain leaves} $trees {
    dict for {leaf pins} $leaves {
      set func [lmap pin $pins {dict get $func_arrivals $pin}]
      set shift [lmap pin $pins {dict get $tck_arrivals $pin}]
      set entry [list $leaf $domain [tcl::mathfunc::min {*}$func] [tcl::mathfunc::max {*}$func] \
        [tcl::mathfunc::min {*}$shift] [tcl::mathfunc::max {*}$shift]]
      lappend entries $entry
      set late [lindex $entry 3]
      if {![dict exists $domain_latest $domain] || $late > [dict get $domain_latest $domain]} {
        dict set domain_latest $domain $late
      }
      set tck_late [lindex $entry 5]
      set tck_latest [expr {$tck_latest eq "" ? $tck_late : max($tck_latest, $tck_late)}]
    }
  }
  set_mode func
  set report [open $report_file w]
  puts $report [format "%-56s %-5s %8s %8s %8s %8s %8s  %s" leaf domain early late tck_early tck_late need cell]
  set padded 0
  set missed 0
  foreach entry $entries {
    lassign $entry leaf domain early late tck_early tck_late
    set latest [dict get $domain_latest $domain]
    set need [expr {max($latest - $::SKEW_GOAL - $early, $tck_latest - $::TCK_SKEW_GOAL - $tck_early)}]
    if {$need <= 0} {
      continue
    }
    set room [expr {min($latest - $late, $tck_latest - $::SKEW_PAD_MARGIN - $tck_late)}]
    set chosen ""
    foreach {least cell} [lsort -real -index 0 -stride 2 $::PAD_CELLS] {
      if {$least * $::TRIM_PAD_FACTOR > $room} {
        break
      }
      set chosen $cell
      if {$least >= $need} {
        break
      }
    }
    set name [$leaf getName]
    puts $report [format "%-56s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name $domain $early $late $tck_early $tck_late $need \
      [expr {$chosen eq "" ? "none" : $chosen}]]
    if {$chosen eq ""} {
      incr missed
      continue
    }
    start_edit
    set pin [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set input [[$leaf findITerm $pin] getNet]
    unset_dont_touch [get_cells [list $name]]
    unset_dont_touch [get_nets [list [$input getName]]]
    insert_buffer -buffer_cell $chosen -load_pins [get_pins [list $name/$pin]] \
      -buffer_name clock_leaf_pad -net_name clock_leaf_pad_in
    set pad [[[[$leaf findITerm $pin] getNet] getFirstOutput] getInst]
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    set_dont_touch [get_cells [list $name [$pad getName]]]
    set_dont_touch [get_nets [list [$input getName]]]
    incr padded
  }
  close $report
  puts [format "%s: %d leaves padded, %d early leaves without room; latest %s, tck %.3f ns" $prefix $padded $missed \
    [join [lmap {domain late} $domain_latest {format "%s %.3f" $domain $late}] ", "] $tck_latest]
  return $padded
}
