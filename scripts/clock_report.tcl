# Clock insertion delay and skew

# Settings come from the environment: the database, the mode's SDC, the
# parasitics, the limits and the report file
set db_file $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set spef_file $::env(CLOCK_SPEF)
set report_file $::env(CLOCK_REPORT)
set insertion_max [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 3.5}]
set skew_max [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.6}]
set shared_skew_max [expr {[info exists ::env(CLOCK_SHARED_SKEW_MAX)] ? $::env(CLOCK_SHARED_SKEW_MAX) : $skew_max}]

# Insertion that a domain's row may not pass in any mode: the plan's
# 3.40 ns for clk_smp, and release 1.5's 3.402 ns for clk_core, which the
# layout of a function repair may not make worse
set domain_insertion_max {smp 3.40 core 3.402}
if {[info exists ::env(CLOCK_DOMAIN_INSERTION_MAX)]} {
  set domain_insertion_max $::env(CLOCK_DOMAIN_INSERTION_MAX)
}

# The plan's own figures, which a row may miss with its limits still met
set insertion_plan 3.40
set skew_plan 0.50
set shared_skew_plan 0.45
set roots {
  smp u_occ_smp.u_root_mux.u_cell
  core u_occ_core.u_root_mux.u_cell
  ahb u_ahb_root_mux.u_cell
}

# Trees that one clock drives together in a test mode, each clock reported
# over all of them as a row of its own
set shared_trees {
  shift {smp core ahb}
  capture {ahb}
}

# Time the routed database on the parasitics extracted from its DEF
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "clock_report: $mode, parasitics from $spef_file"

# Walk from a root through buffers, inverters and delay cells to the sinks
proc tree_sinks {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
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
      if {[regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$|__sdlclkp_\d+$} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at a pin for each clock, derates
# included
proc rise_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set arrivals {}
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text] {
    if {![dict exists $arrivals $clock] || $late > [dict get $arrivals $clock]} {
      dict set arrivals $clock $late
    }
  }
  return $arrivals
}

set report [open $report_file w]
puts $report [format "%-6s %-8s %6s %6s %12s %9s  %s" mode domain sinks macros insertion_ns skew_ns verdict]
set failed 0
foreach {domain root} $roots {
  set arrivals {}
  set pins {}
  set macros 0
  foreach iterm [tree_sinks $root] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set by_clock [rise_arrivals $pin]
    if {![dict size $by_clock]} {
      incr untimed($domain)
      continue
    }
    set arrival [tcl::mathfunc::max {*}[dict values $by_clock]]
    lappend timed($domain) [list [get_full_name $pin] [$master isBlock] $by_clock]
    lappend arrivals $arrival
    lappend pins [list $arrival [get_full_name $pin]]
    if {[$master isBlock]} {
      incr macros
    }
  }
  if {![llength $arrivals]} {
    puts $report [format "%-6s %-8s %6d %6d %12s %9s  %s" $mode $domain 0 0 - - "FAIL no sink timed"]
    incr failed
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_max || $skew > $skew_max} {
    set verdict "FAIL limits $insertion_max and $skew_max ns"
    incr failed
  } elseif {[dict exists $domain_insertion_max $domain] && $latest > [dict get $domain_insertion_max $domain]} {
    set verdict "FAIL insertion over [dict get $domain_insertion_max $domain] ns"
    incr failed
  } elseif {$latest > $insertion_plan || $skew > $skew_plan} {
    set verdict "PASS over the plan's $insertion_plan and $skew_plan ns"
  }
  set line [format "%-6s %-8s %6d %6d %12.3f %9.3f  %s" $mode $domain [llength $arrivals] $macros $latest $skew $verdict]
  puts $report $line
  puts "clock_report: $line"
  set order [lsort -real -index 0 $pins]
  puts "clock_report: $domain latest at [lindex $order end 1], earliest at [lindex $order 0 1]"
}

# Report each clock over the trees that it drives together in this mode
if {[dict exists $shared_trees $mode]} {
  set trees [dict get $shared_trees $mode]
  set sinks {}
  set untimed_sinks 0
  foreach domain $trees {
    if {[info exists timed($domain)]} {
      lappend sinks {*}$timed($domain)
    }
    if {[info exists untimed($domain)]} {
      incr untimed_sinks $untimed($domain)
    }
  }
  set clocks {}
  foreach sink $sinks {
    foreach clock [dict keys [lindex $sink 2]] {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  if {![llength $clocks]} {
    puts $report [format "%-6s %-8s %6d %6d %12s %9s  %s" $mode [join $trees +] 0 0 - - "FAIL no sink timed"]
    incr failed
  }
  foreach clock [lsort $clocks] {
    set name [expr {[llength $trees] == 1 ? "[lindex $trees 0]/$clock" : $clock}]
    set pins {}
    set macros 0
    set missed $untimed_sinks
    foreach sink $sinks {
      lassign $sink pin is_macro by_clock
      if {![dict exists $by_clock $clock]} {
        incr missed
        continue
      }
      lappend pins [list [dict get $by_clock $clock] $pin]
      incr macros $is_macro
    }
    set order [lsort -real -index 0 $pins]
    set latest [lindex $order end 0]
    set skew [expr {$latest - [lindex $order 0 0]}]
    set verdict PASS
    if {$latest > $insertion_max || $skew > $shared_skew_max} {
      set verdict "FAIL limits $insertion_max and $shared_skew_max ns"
      incr failed
    } elseif {$missed} {
      set verdict "FAIL $missed sinks of [join $trees ,] not on $clock"
      incr failed
    } elseif {$latest > $insertion_plan || $skew > $shared_skew_plan} {
      set verdict "PASS over the plan's $insertion_plan and $shared_skew_plan ns"
    }
    set line [format "%-6s %-8s %6d %6d %12.3f %9.3f  %s" $mode $name [llength $pins] $macros $latest $skew $verdict]
    puts $report $line
    puts "clock_report: $line"
    puts "clock_report: $name latest at [lindex $order end 1], earliest at [lindex $order 0 1]"
  }
}
close $report
if {$failed} {
  puts "clock_report: $failed domains over the limits in $mode"
  exit 1
}
