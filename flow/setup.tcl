# Flow setup

source [file join [file dirname [info script]] settings.tcl]

# Take settings for a trial run from a file of its own
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}

source [file join [file dirname [info script]] checks.tcl]

# Take the router's own steps from the tool folder
source [file join [file dirname [info script]] .. tools pnr_hooks.tcl]

# Read the slow corner, the SRAM views with it, and the fast corner too for
# the stages that repair hold
if {[info exists ::FLOW_CORNERS] && $::FLOW_CORNERS} {
  define_corners slow fast
  foreach lib $LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $LIB_FILES {
    read_liberty $lib
  }
}

# Read the constraints and the wire values of the kit. The router's
# estimates then foretell the slow corner's extraction from its rules file.
proc read_constraints {} {
  read_sdc $::SDC_FILE
  source $::RC_FILE
  estimate_rules $::EXTRACTION_RULES
  set_dont_use $::DONT_USE_CELLS
}

# Read the constraints of every sign-off mode, each with its own scenes, so
# that repairs see shift and capture paths too. The functional mode takes
# over the first scenes (slow and fast), and is left as the mode of commands.
set FLOW_MODES {func constraints/func.sdc capture constraints/capture.sdc shift constraints/shift.sdc}
proc read_all_modes {} {
  set corners [lmap scene [get_scenes] {get_name $scene}]
  set libraries {}
  foreach corner $corners {
    set files [expr {$corner eq "fast" ? $::FAST_LIB_FILES : $::LIB_FILES}]
    dict set libraries $corner [lmap file $files {
      get_name [lindex [get_libs -filter "filename == $file"] 0]
    }]
  }
  foreach {mode sdc_file} $::FLOW_MODES {
    set_mode $mode
    if {$mode ne "func"} {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
      }
    }
    read_sdc -mode $mode $sdc_file
    set_propagated_clock [all_clocks]
  }

  # Read shift once more. On the first reading its tck port budgets found no
  # arrival at the tree and fell back to the bare clock, 4 ns early.
  set_mode shift
  read_sdc -mode shift constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
  source $::RC_FILE
  estimate_rules $::EXTRACTION_RULES
  set_dont_use $::DONT_USE_CELLS
}

# Read the parasitics that were extracted from a stage's DEF, each corner's
# into the scenes of every mode at that corner, and stop where a net that
# drives a pin has none
set SCENE_CORNERS {slow ss_100C_1v60 fast ff_n40C_1v95}
proc read_extracted {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [dict get $::SCENE_CORNERS [lindex [split $name _] end]]
    read_spef -corner $name $::BUILD_DIR/$stage/${::DESIGN_NAME}_$corner.spef
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      lappend missing $name
    } elseif {[$term getNet] ne "NULL"
        && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] driven nets of $stage have no parasitics, [lrange $missing 0 9]"
  }
}

# Give the cuts sign-off's resistance, in ohms a cut
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::VIA_RESISTANCE {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Open the database that a stage left
proc read_stage {stage} {
  read_db $::BUILD_DIR/$stage/$::DESIGN_NAME.odb
  set_via_resistance
  read_constraints
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Save a stage's database, and its DEF where asked
proc write_stage {stage {with_def 0}} {
  file mkdir $::BUILD_DIR/$stage
  write_db $::BUILD_DIR/$stage/$::DESIGN_NAME.odb
  if {$with_def} {
    write_def $::BUILD_DIR/$stage/$::DESIGN_NAME.def
  }
}

# Find the block instances by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Find the clock root that drives a flop, through the buffers of the net
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $::SCAN_ROOT_PATTERN [$inst getName] -> domain]} {
      return $domain
    }
    # Follow a clock gate to its clock input
    if {[regexp $::CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {__(clk)?buf|__(clk)?inv} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
