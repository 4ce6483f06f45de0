# Crossing bounds on a layout

# Inputs come from the environment: CROSSING_DEF (the layout),
# CROSSING_SDC (one mode's constraints), CROSSING_SPEF (parasitics, optional)
# and CROSSING_REPORT (the table to write, optional).
proc input_file {name {required 1}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$required} {
      error "$name is not set"
    }
    return ""
  }
  if {![file isfile $::env($name)]} {
    error "$name names no file: $::env($name)"
  }
  return $::env($name)
}

# Reset ports, from CROSSING_RESETS (names parted by spaces)
set reset_ports {}
if {[info exists ::env(CROSSING_RESETS)]} {
  set reset_ports $::env(CROSSING_RESETS)
}

# Name a bus of registers once, without the synthesis suffix
proc group_name {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_(/[A-Z_]+)?$} $name {\1} name
  return $name
}

# Name the register or port of a start pin
proc object_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  return [get_full_name [$pin instance]]
}

# Every path end from one clock to another, one per endpoint and group
proc crossing_ends {launch capture} {
  find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1
}

set failures {}
set start_time [clock seconds]

if {[catch {
  set def_file [input_file CROSSING_DEF]
  set sdc_file [input_file CROSSING_SDC]
  set spef_file [input_file CROSSING_SPEF 0]
  source [file join [file dirname [info script]] .. flow settings.tcl]

  # read the kit, the layout and the slow corner
  foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib $LIB_FILES {
    read_liberty $lib
  }
  read_def $def_file
  puts "crossings: read $def_file"

  # Hold back the exceptions while the mode's constraints are read, so that
  # every crossing shows first as a plain check between two clocks
  set held {}
  set held_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}
  foreach command $held_commands {
    rename ::$command ::held_$command
    proc ::$command {args} "lappend ::held \[list $command {*}\$args\]"
  }
  source $sdc_file
  foreach command $held_commands {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  puts "crossings: read $sdc_file, [llength $held] exceptions held back"

  if {$spef_file ne ""} {
    read_spef $spef_file
  } else {
    source $RC_FILE
    estimate_parasitics -placement
  }

  # Give each input that no clock times a virtual clock of its own, so that
  # paths from an asynchronous input (a reset) count as crossings too
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set ends [find_timing_paths -from $port -unconstrained -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    if {[get_property [lindex $ends 0] startpoint_clock] eq "NULL"} {
      create_clock -name "async_$name" -period 1000
      set_input_delay 0 -clock "async_$name" $port
      puts "crossings: $name is asynchronous"
    }
  }

  # find every endpoint that a clock other than its own reaches
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set crossings {}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture || [get_property [get_clocks $capture] is_virtual]} {
        continue
      }
      foreach path_end [crossing_ends $launch $capture] {
        set endpoint [get_property $path_end endpoint]
        # Scan data inputs are left to the scan checks
        if {![get_property $endpoint is_port] && [get_property $endpoint lib_pin_name] eq "SCD"} {
          continue
        }
        dict set crossings [list $launch $capture [get_full_name $endpoint]] \
          [object_name [get_property $path_end startpoint]]
      }
    }
  }
  puts "crossings: [dict size $crossings] endpoints reached from another clock"

  # Apply the exceptions and look at each crossing endpoint again
  foreach exception $held {
    {*}$exception
  }
  set measured {}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture || [get_property [get_clocks $capture] is_virtual]} {
        continue
      }
      foreach path_end [crossing_ends $launch $capture] {
        set endpoint [get_property $path_end endpoint]
        set key [list $launch $capture [get_full_name $endpoint]]
        if {![dict exists $crossings $key]} {
          continue
        }
        if {![$path_end is_path_delay]} {
          dict set measured $key [list none 0 0 0]
          continue
        }
        if {[dict exists $measured $key] && [lindex [dict get $measured $key] 0] eq "none"} {
          continue
        }
        set required [sta::time_sta_ui [$path_end data_required_time]]
        set margin [sta::time_sta_ui [$path_end margin]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set slack [sta::time_sta_ui [$path_end slack]]
        dict set measured $key [list bound [expr {$required + $margin}] $arrival $slack]
      }
    }
  }

  # Judge each crossing by its group of registers
  set groups {}
  dict for {key start} $crossings {
    lassign $key launch capture endpoint
    set period [get_property [get_clocks $capture] period]
    set group [list [group_name $start] [group_name $endpoint] $launch $capture]
    if {[dict exists $measured $key]} {
      lassign [dict get $measured $key] kind bound arrival slack
    } else {
      lassign {cut 0 0 0} kind bound arrival slack
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create count 0 period $period bound "" delay "" slack "" faults {}]
    }
    set entry [dict get $groups $group]
    dict incr entry count
    if {$kind eq "none"} {
      dict lappend entry faults "$endpoint has no bound"
    } elseif {$kind eq "cut"} {
      dict lappend entry faults "$endpoint is cut with no bound"
    } else {
      if {[dict get $entry bound] eq "" || $bound > [dict get $entry bound]} {
        dict set entry bound $bound
      }
      if {[dict get $entry delay] eq "" || $arrival > [dict get $entry delay]} {
        dict set entry delay $arrival
      }
      if {[dict get $entry slack] eq "" || $slack < [dict get $entry slack]} {
        dict set entry slack $slack
      }
      # The period rule is for data bits. A reset port into a synchronizer is
      # held to its own bound, which counts the port's input delay as well.
      if {$start ni $reset_ports && $bound > $period + 0.0005} {
        dict lappend entry faults [format "%s bound %.3f ns above the %.3f ns period" $endpoint $bound $period]
      }
      if {$slack < 0} {
        dict lappend entry faults [format "%s delay %.3f ns misses its bound by %.3f ns" $endpoint $arrival [expr {-$slack}]]
      }
    }
    dict set groups $group $entry
  }

  # write the table, faults first, then by slack
  set lines {}
  lappend lines [format "%-6s %-16s %-9s %5s %9s %9s %9s %9s  %s" result launch capture bits period_ns bound_ns delay_ns slack_ns crossing]
  set rows {}
  dict for {group entry} $groups {
    lassign $group start endpoint launch capture
    set faults [dict get $entry faults]
    set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
    set sort_key [expr {[dict get $entry slack] eq "" ? -1e9 : [dict get $entry slack]}]
    if {[llength $faults]} {
      set sort_key [expr {$sort_key - 1e6}]
    }
    set show {}
    foreach field {bound delay slack} {
      set value [dict get $entry $field]
      if {$value eq ""} {
        lappend show none
      } else {
        lappend show [format %.3f $value]
      }
    }
    lappend rows [list $sort_key [format "%-6s %-16s %-9s %5d %9.3f %9s %9s %9s  %s -> %s" $result $launch $capture \
      [dict get $entry count] [dict get $entry period] {*}$show $start $endpoint] $faults]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row sort_key line faults
    lappend lines $line
    foreach fault [lrange $faults 0 2] {
      lappend lines "       $fault"
      lappend failures $fault
    }
    if {[llength $faults] > 3} {
      lappend lines "       and [expr {[llength $faults] - 3}] more"
      lappend failures {*}[lrange $faults 3 end]
    }
  }
  if {![dict size $groups]} {
    lappend failures "no crossing found"
  }
  foreach line $lines {
    puts $line
  }
  set report_file [expr {[info exists ::env(CROSSING_REPORT)] ? $::env(CROSSING_REPORT) : ""}]
  if {$report_file ne ""} {
    set report [open $report_file w]
    puts $report "# Crossing bounds of $def_file against $sdc_file"
    puts $report [join $lines "\n"]
    close $report
  }
  puts "crossings: [dict size $groups] crossings, [dict size $crossings] endpoints, [llength $failures] faults"
} error]} {
  lappend failures "could not run: $error"
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
set seconds [expr {[clock seconds] - $start_time}]
if {[llength $failures]} {
  puts "crossing bounds: FAIL in $seconds s"
  exit 1
}
puts "crossing bounds: PASS in $seconds s"
exit 0
