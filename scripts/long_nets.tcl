# Longest signal nets of a routed layout

set db_file $::env(LONG_NETS_DB)
set spef_file $::env(LONG_NETS_SPEF)
set report_file $::env(LONG_NETS_REPORT)
set count [expr {[info exists ::env(LONG_NETS_COUNT)] ? $::env(LONG_NETS_COUNT) : 10}]

# Time the routed database in func at the slow corner on its extraction
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
puts "long_nets: func, parasitics from $spef_file"

# Measure the routed length of every signal net
set lengths {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL SCAN RESET}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  lappend lengths [list [ord::dbu_to_microns [$wire getLength]] $net]
}
if {![llength $lengths]} {
  error "long_nets: no routed signal net in $db_file"
}
puts "long_nets: [llength $lengths] routed signal nets"

# Give each of the longest its driver, receivers, load and far-end slew
set report [open $report_file w]
puts $report [format "%-34s %9s  %-30s %5s %9s %9s  %s" net length_um driver loads wire_pf total_pf "far-end slew_ns at"]
foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 [expr {$count - 1}]] {
  lassign $entry length net
  set sta_net [get_nets [$net getName]]
  set driver "-"
  set slowest ""
  set slowest_pin "-"
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set master [[[$iterm getInst] getMaster] getName]
    regsub {^sky130_fd_sc_hd__} $master {} master
    if {[$iterm isOutputSignal]} {
      set driver "$pin ($master)"
      continue
    }
    lappend loads "$pin ($master)"
    set slew [get_property [get_pins $pin] slew_max]
    if {$slowest eq "" || $slew > $slowest} {
      set slowest $slew
      set slowest_pin $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads "[$bterm getName] (port)"
    } else {
      set driver "[$bterm getName] (port)"
    }
  }
  set total [get_property $sta_net capacitance]
  with_output_to_variable text {report_net -digits 4 $sta_net}
  set wire_cap ""
  regexp {[Ww]ire capacitance:?\s+([-\d.e]+)} $text -> wire_cap
  puts $report [format "%-34s %9.1f  %-30s %5d %9s %9s  %s %s" [$net getName] $length $driver [llength $loads] \
    [expr {$wire_cap eq "" ? "-" : [format %.4f $wire_cap]}] [format %.4f $total] \
    [expr {$slowest eq "" ? "-" : [format %.3f $slowest]}] $slowest_pin]
  puts $report "    receivers: [join $loads {, }]"
}
close $report
puts "long_nets: the $count longest nets written to $report_file"
