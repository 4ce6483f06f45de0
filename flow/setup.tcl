# Flow setup

source [file join [file dirname [info script]] settings.tcl]

# Take settings for a trial run from a file of its own
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}

source [file join [file dirname [info script]] checks.tcl]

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

# Read the constraints and the wire values of the kit
proc read_constraints {} {
  read_sdc $::SDC_FILE
  source $::RC_FILE
  set_dont_use $::DONT_USE_CELLS
}

# Open the database that a stage left
proc read_stage {stage} {
  read_db $::BUILD_DIR/$stage/$::DESIGN_NAME.odb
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
    if {![regexp {__(clk)?buf|__(clk)?inv} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
