# Tie nets of a routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(TIE_NETS_DEF)
set report_file $::env(TIE_NETS_REPORT)
set limit $::env(TIE_NET_MAX)

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $def_file
puts "tie_nets: reading $def_file, limit $limit um of routed wire"

# Find the tie cells: every output a signal, no signal input
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set outputs 0
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch -- [$mterm getIoType] {
      OUTPUT {incr outputs}
      default {incr inputs}
    }
  }
  if {$outputs && !$inputs} {
    lappend ties $inst
  }
}
if {![llength $ties]} {
  error "tie_nets: no tie cell in $def_file"
}

# Measure each tie net's routed wire and judge it
set rows {}
set failures 0
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {!$loads} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set length -
      set verdict "FAIL not routed"
      incr failures
    } else {
      set length [format %.1f [ord::dbu_to_microns [$wire getLength]]]
      if {$length > $limit} {
        set verdict "FAIL over $limit um"
        incr failures
      } else {
        set verdict PASS
      }
    }
    set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend rows [list [$net getName] $driver $loads $length $verdict]
    if {$verdict ne "PASS"} {
      puts "FAIL tie net [$net getName] from $driver to $loads loads: [expr {$length eq "-" ? "not routed" : "$length um, over $limit um"}]"
    }
  }
}

# Write the longest first
set report [open $report_file w]
puts $report [format "%-40s %-40s %5s %10s  %s" net driver loads length_um verdict]
foreach row [lsort -decreasing -command {apply {{a b} {
  expr {[lindex $a 3] eq "-" ? 1 : [lindex $b 3] eq "-" ? -1 : [lindex $a 3] < [lindex $b 3] ? -1 : [lindex $a 3] > [lindex $b 3]}
}}} $rows] {
  lassign $row name driver loads length verdict
  puts $report [format "%-40s %-40s %5d %10s  %s" $name $driver $loads $length $verdict]
}
close $report
puts "tie_nets: [llength $ties] tie cells, [llength $rows] loaded tie nets, $failures over the limit or unrouted"
if {$failures} {
  error "tie_nets: $failures tie nets fail, see $report_file"
}
