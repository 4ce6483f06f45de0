# Clock branch padding

set PAD_SCENE slow

# Earliest and latest late arrival at the slow corner over the sinks below
# a branch driver
proc branch_spread {branch} {
  set block [ord::get_db_block]
  set driver [$block findInst $branch]
  set nets [list [[$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
  set earliest ""
  set latest ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        continue
      }
      with_output_to_variable text {report_arrival -scene $::PAD_SCENE -digits 4 [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]}
      if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        if {$earliest eq "" || $late < $earliest} {
          set earliest $late
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
    }
  }
  list $earliest $latest
}

proc measure_branches {} {
  set spreads {}
  foreach branch $::branch_drivers {
    dict set spreads $branch [branch_spread $branch]
  }
  return $spreads
}

# Target of each domain: its own latest sink, raised to within DOMAIN_MATCH
# of the latest sink of all domains
proc domain_targets {spreads} {
  set domain_latest {}
  dict for {branch spread} $spreads {
    set domain [dict get $::branch_domains $branch]
    set late [lindex $spread 1]
    if {![dict exists $domain_latest $domain] || $late > [dict get $domain_latest $domain]} {
      dict set domain_latest $domain $late
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $domain_latest]]
  set targets {}
  dict for {domain late} $domain_latest {
    dict set targets $domain [expr {max($late, $latest - $::DOMAIN_MATCH)}]
  }
  return $targets
}

# Delay that a branch may still take: enough to bring its earliest sink to
# within a margin of the target, and never so much that its latest sink
# comes within the second margin of it
proc pad_room {spread target below room_margin} {
  lassign $spread earliest latest
  expr {min($target - $below - $earliest, $target - $room_margin - $latest)}
}
