# Balance of tck over the trees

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
