# Clock branch padding

set PAD_SCENE slow

# Clock input and output of a tree cell or clock gate
proc clock_input_pin {inst} {
  expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}
}

proc clock_output_net {inst} {
  foreach pin {X Y GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

# Earliest and latest late arrival at the slow corner over the sinks below
# a branch driver
proc branch_spread {branch} {
  set block [ord::get_db_block]
  set driver [$block findInst $branch]
  set nets [list [clock_output_net $driver]]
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
      if {[regexp {__clk(buf|inv)_|__sdlclkp_} [[$inst getMaster] getName]]} {
        lappend nets [clock_output_net $inst]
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

# Branch drivers of a built tree and their domains: the named branch
# drivers, and each clock gate that hangs on the trunk with no inverter
# ahead of it, whose domain the trunk cell names
proc find_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_branch_([a-z]+)_\d+$} $name -> domain]} {
      dict set branches $name $domain
    } elseif {[regexp $::CLOCK_GATE_MASTER [[$inst getMaster] getName]] && ![string match u_occ_* $name]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {_pad(_trim)?\d*$} [[$driver getInst] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [regexp {^clock_(?:spine|feed|lane)_([a-z]+)_} [[$driver getInst] getName] -> domain]} {
        dict set branches $name $domain
      }
    }
  }
  return $branches
}
