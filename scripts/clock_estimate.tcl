# Clock arrival, placement estimate against routed extraction

# Inputs come from the environment: the clock tree database, the routed SPEF
# at ss_100C_1v60 and the table to write
foreach name {ESTIMATE_DB ESTIMATE_SPEF ESTIMATE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_estimate: FAIL $name is not set"
    exit 1
  }
}

# Open the tree as the clock tree stage does, with its wire values
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(ESTIMATE_DB)
set_via_resistance
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Walk from a root through buffers, inverters and delay cells to the sinks
proc tree_sinks {root_pin} {
  lassign [split $root_pin /] inst_name pin_name
  set nets [list [[[$::block findInst $inst_name] findITerm $pin_name] getNet]]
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
      } elseif {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Late arrival at a pin of the clock's rising edge at its source, whichever
# way the pin itself moves
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  set latest ""
  foreach {match rise fall} [regexp -all -inline {\(\S+ \^\) r (\S+) f (\S+)} $text] {
    foreach window [list $rise $fall] {
      set late [lindex [split $window :] 1]
      if {[string is double -strict $late] && ($latest eq "" || $late > $latest)} {
        set latest $late
      }
    }
  }
  return $latest
}

# Name every branch driver's output and every sink by domain
set points {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_branch_([a-z]+)_\d+$} [$inst getName] -> domain]} {
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    dict set points "[$inst getName]/$output" [list branch $domain]
  }
}
set sinks {}
dict for {domain root_pin} $CLOCK_ROOT_PINS {
  dict set sinks $domain [tree_sinks $root_pin]
  puts "clock_estimate: $domain has [llength [dict get $sinks $domain]] sinks"
}
if {![dict size $points]} {
  puts "clock_estimate: FAIL no clock_branch_* drivers in $::env(ESTIMATE_DB)"
  exit 1
}

# Time every point on the placement estimate as the clock tree stage makes
# it, then on the wire values of the settings alone, then on the routed
# parasitics
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    dict set times $pin [late_arrival $pin]
  }
  return $times
}
set all_sinks [concat {*}[dict values $sinks]]
estimate_parasitics -placement
set stage [arrivals [concat [dict keys $points] $all_sinks]]
foreach {layer values} $ESTIMATE_LAYER_RC {
  lassign $values capacitance resistance
  set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
}
lassign $ESTIMATE_SIGNAL_RC capacitance resistance
set_wire_rc -signal -capacitance $capacitance -resistance $resistance
estimate_parasitics -placement
set estimate [arrivals [concat [dict keys $points] $all_sinks]]
read_spef $::env(ESTIMATE_SPEF)
set routed [arrivals [concat [dict keys $points] $all_sinks]]
puts "clock_estimate: timed [dict size $routed] pins on both"

# Take each domain's latest sink by the routed figure, and the latest by
# each estimate where that is another sink
dict for {domain pins} $sinks {
  foreach {label times} [list latest $routed "latest by stage" $stage "latest by values" $estimate] {
    set latest ""
    foreach pin $pins {
      set late [dict get $times $pin]
      if {$late ne "" && ($latest eq "" || $late > [dict get $times $latest])} {
        set latest $pin
      }
    }
    if {$latest eq ""} {
      puts "clock_estimate: FAIL no sink of $domain was timed"
      exit 1
    }
    if {![dict exists $points $latest]} {
      dict set points $latest [list $label $domain]
    }
  }
}

# Write the table and the error of each estimate by domain, branches and
# latest sinks alike
set table [open $::env(ESTIMATE_TABLE) w]
set columns "%-6s %-16s %-52s %9s %9s %9s %9s %9s"
puts $table [format $columns domain kind pin stage_ns values_ns routed_ns stage_ps values_ps]
set errors {}
set failed 0
dict for {pin point} $points {
  lassign $point kind domain
  set figures [list [dict get $stage $pin] [dict get $estimate $pin] [dict get $routed $pin]]
  if {"" in $figures} {
    puts $table [format $columns $domain $kind $pin - - - - "not timed"]
    incr failed
    continue
  }
  lassign $figures late_stage late_values late_routed
  set stage_error [expr {1000.0 * ($late_stage - $late_routed)}]
  set values_error [expr {1000.0 * ($late_values - $late_routed)}]
  foreach group [list $domain all] {
    dict lappend errors "stage $group" $stage_error
    dict lappend errors "values $group" $values_error
  }
  puts $table [format "%-6s %-16s %-52s %9.3f %9.3f %9.3f %9.1f %9.1f" $domain $kind $pin \
    $late_stage $late_values $late_routed $stage_error $values_error]
}

# Give each domain's insertion too, the latest sink by each figure
puts $table ""
puts $table [format "%-6s %9s %9s %9s" domain stage_ns values_ns routed_ns]
dict for {domain pins} $sinks {
  set line [format "%-6s" $domain]
  foreach times [list $stage $estimate $routed] {
    set late [lmap pin $pins {expr {[dict get $times $pin] eq "" ? [continue] : [dict get $times $pin]}}]
    append line [format " %9.3f" [tcl::mathfunc::max {*}$late]]
  }
  puts $table $line
  puts "clock_estimate: insertion $line"
}

puts $table ""
puts $table [format "%-8s %-6s %6s %9s %13s %13s" estimate domain points mean_ps worst_low_ps worst_high_ps]
foreach kind {stage values} {
  foreach domain [concat [dict keys $sinks] all] {
    if {![dict exists $errors "$kind $domain"]} {
      continue
    }
    set values [dict get $errors "$kind $domain"]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s %-6s %6d %9.1f %13.1f %13.1f" $kind $domain [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $table $line
    puts "clock_estimate: $line"
  }
}
close $table
if {$failed} {
  puts "clock_estimate: FAIL $failed pins not timed on both"
  exit 1
}
