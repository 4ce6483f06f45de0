# Stage checks

# Stop on an endpoint that no constraint reaches, an unclocked register, a
# loop or a register on several clocks. Inputs without a delay are left to
# the constraints, which bound the asynchronous resets by a maximum delay.
proc check_constrained {} {
  with_output_to_variable problems {
    check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  }
  set problems [lsearch -all -inline -not -regexp [split $problems "\n"] {^\s*$|^\[(INFO|WARNING) }]

  # Leave out inputs that drive nothing, which the design does not read
  set block [ord::get_db_block]
  set kept {}
  foreach line $problems {
    set port [$block findBTerm [string trim $line]]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    lappend kept $line
  }
  set problems [join [lsearch -all -inline -not -regexp $kept {^Warning: There are \d+ unconstrained}] "\n"]
  if {$problems ne ""} {
    puts $problems
    error "checks: the constraints leave endpoints or registers open"
  }
  puts "checks: every endpoint is constrained"
}

# Stop on a supply pin that is on no supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$open < 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "checks: $open supply pins are not connected"
  }
  puts "checks: every supply pin is connected"
}

# Stop on a macro outside the core, off the manufacturing grid or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "checks: macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "checks: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "checks: macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "checks: macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "checks: [expr {[llength $boxes] / 5}] macros placed legally"
}
