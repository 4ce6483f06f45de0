# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

set HANDOFF_DIR $BUILD_DIR/handoff
set FINAL_DB $BUILD_DIR/final/$DESIGN_NAME.odb
set STEP $::env(HANDOFF_STEP)
file mkdir $HANDOFF_DIR/work

# Corners of the views, each with its cell library and extraction rules.
# The rules are the PDK's minimum, nominal and maximum sets, which sign-off
# also takes, so the views see the parasitics that sign-off judges.
set RULES_DIR $PDK_DIR/libs.tech/openlane
set CORNERS [dict create \
  ss_100C_1v60 max \
  tt_025C_1v80 nom \
  ff_n40C_1v95 min]
set SRAM_LIB_FILES [lrange $LIB_FILES 1 end]
proc cell_library {corner} {
  return $::PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

# Inline the files that a committed SDC sources. With a dictionary of
# resolved clock references, each 'set NAME [at_mean_arrival CLOCK]' is
# dropped, every '{*}$NAME' takes its words and the sourced arrival procedures are left
# out, so that the file stands alone.
proc flatten_sdc {path {references {}} {drop {}}} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*set\s+constraints_dir\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints_dir/(\S+)} $line -> name]} {
      lappend lines "# Inlined from constraints/$name"
      lappend lines {*}[flatten_sdc [file join [file dirname $path] $name] $references $drop]
      continue
    }
    if {[dict size $references] && [regexp {^\s*source\s} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
      dict set ::ARRIVAL_VARIABLES $name $clock
      if {[dict exists $references $clock]} {
        continue
      }
    }
    set skip 0
    foreach command $drop {
      if {[regexp "^\\s*$command\\s" $line]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    dict for {name clock} $::ARRIVAL_VARIABLES {
      if {[dict exists $references $clock]} {
        set line [string map [list "{*}\$$name" [dict get $references $clock]] $line]
      }
    }
    lappend lines $line
  }
  return $lines
}
set ARRIVAL_VARIABLES {}

proc write_lines {path header lines} {
  set text [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]
  set channel [open $path w]
  puts $channel [join $header "\n"]
  puts $channel ""
  puts $channel $text
  close $channel
}

# List the signal pins of a Liberty cell, one name a bit
proc liberty_pins {library_name cell_name} {
  set cell [[sta::find_liberty $library_name] find_liberty_cell $cell_name]
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] bus_name]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend names [$port bus_name]
    }
  }
  $iterator finish
  return [lsort $names]
}

# List the pins of the abstract by use
proc abstract_pins {use} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $::DESIGN_NAME]
    if {$master eq "NULL"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {($use eq "SIGNAL") == ([$mterm getSigType] eq "SIGNAL")} {
        lappend names [$mterm getName]
      }
    }
  }
  return [lsort $names]
}

# Compare two lists of names and stop on a difference
proc compare_names {what expected found} {
  set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    puts "handoff: FAIL $what, missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    exit 1
  }
  puts "handoff: $what agree, [llength $found] pins"
}

if {$STEP eq "abstract"} {
  read_db $FINAL_DB
  set block [ord::get_db_block]

  # Write the abstract with every used layer blocked over the die
  write_abstract_lef -bloat_occupied_layers $HANDOFF_DIR/$DESIGN_NAME.lef

  # Write the netlists, without the taps and fill, which carry no logic
  set physical_only [concat [list $TAP_CELL_NAME] $FILL_CELLS]
  write_verilog -remove_cells $physical_only $HANDOFF_DIR/$DESIGN_NAME.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $HANDOFF_DIR/${DESIGN_NAME}_pg.v
  puts "handoff: wrote the abstract and the netlists of [llength [$block getBTerms]] ports"
}

if {$STEP eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set rc [dict get $CORNERS $corner]
  read_liberty [cell_library $corner]
  foreach lib $SRAM_LIB_FILES {
    read_liberty $lib
  }
  read_db $FINAL_DB

  # Extract the routed wires with the corner's rules
  extract_parasitics -ext_model_file $RULES_DIR/rules.openrcx.sky130A.$rc.calibre
  set spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
  write_spef $spef
  read_spef $spef

  # Read the functional constraints without the input drivers, which the
  # model would otherwise count into every arc from an input. The port
  # budgets then count from this corner's mean clock arrival, as sign-off
  # counts them.
  set ::clock_tree_built 1
  set model_sdc $HANDOFF_DIR/work/func_$corner.sdc
  write_lines $model_sdc [list "# Functional constraints for the $corner timing view"] \
    [flatten_sdc $SDC_FILE {} set_driving_cell]
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics again, since loads set after them are timed wrongly
  read_spef $spef
  puts "handoff: $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

  write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
    $HANDOFF_DIR/${DESIGN_NAME}_$corner.lib
  puts "handoff: wrote the $corner view and parasitics"
}

if {$STEP eq "mode"} {
  set mode $::env(HANDOFF_MODE)
  define_corners {*}[dict keys $CORNERS]
  foreach corner [dict keys $CORNERS] {
    read_liberty -corner $corner [cell_library $corner]
    foreach lib $SRAM_LIB_FILES {
      read_liberty -corner $corner $lib
    }
  }
  read_db $FINAL_DB
  proc read_parasitics {} {
    foreach corner [dict keys $::CORNERS] {
      read_spef -corner $corner $::HANDOFF_DIR/${::DESIGN_NAME}_$corner.spef
    }
  }
  read_parasitics

  # Read the committed constraints of the mode on the routed layout
  set ::clock_tree_built 1
  set source_sdc constraints/$mode.sdc
  set scratch_sdc $HANDOFF_DIR/work/$mode.sdc
  write_lines $scratch_sdc [list "# Constraints of the $mode mode, unresolved"] [flatten_sdc $source_sdc]
  read_sdc $scratch_sdc
  set_propagated_clock [all_clocks]
  read_parasitics

  # Resolve each port budget's reference register at all three corners
  set references {}
  dict for {name clock} $ARRIVAL_VARIABLES {
    set words [at_mean_arrival $clock]
    set resolved [list -clock $clock]
    if {[llength $words] == 4} {
      lappend resolved -reference_pin "\[get_pins {[get_full_name [lindex $words 3]]}\]"
    }
    dict set references $clock [join $resolved " "]
    puts "handoff: $mode budgets on $clock count from [join $resolved " "]"
  }

  set header [list \
    "# Constraints of the $mode mode of $DESIGN_NAME" \
    "# Generated by flow/handoff.tcl from $source_sdc and the files it sources." \
    "# Port budgets count from the register nearest the mean clock arrival of" \
    "# the routed layout at the ss, tt and ff corners, named by -reference_pin."]
  write_lines $HANDOFF_DIR/${DESIGN_NAME}_$mode.sdc $header [flatten_sdc $source_sdc $references]
  puts "handoff: wrote the $mode constraints"
}

if {$STEP eq "check_views"} {
  set lef $HANDOFF_DIR/$DESIGN_NAME.lef
  if {[info exists ::env(HANDOFF_LEF)]} {
    set lef $::env(HANDOFF_LEF)
  }
  read_lef $TECH_LEF
  read_lef $lef
  set signal_pins [abstract_pins SIGNAL]
  set supply_pins [abstract_pins SUPPLY]

  # Check the pin layers and the obstructions of the abstract
  set master [[ord::get_db] findMaster $DESIGN_NAME]
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [$mterm getSigType] [[$box getTechLayer] getName] 1
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  puts "handoff: abstract [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um,\
    [llength $signal_pins] signal pins on [lsort [dict keys [dict get $layers SIGNAL]]],\
    supply pins $supply_pins on [lsort [concat [dict keys [dict get $layers POWER]] [dict keys [dict get $layers GROUND]]]],\
    obstructions on [lsort -unique $blocked]"
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} {
      puts "handoff: FAIL the abstract leaves $layer open"
      exit 1
    }
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    puts "handoff: FAIL the abstract has supply pins $supply_pins"
    exit 1
  }

  # Compare the pins of every timing view with the abstract
  foreach corner [dict keys $CORNERS] {
    read_liberty $HANDOFF_DIR/${DESIGN_NAME}_$corner.lib
    compare_names "abstract and $corner view" $signal_pins [liberty_pins ${DESIGN_NAME}_$corner $DESIGN_NAME]
  }
}

if {$STEP eq "check_mode"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_liberty [cell_library $corner]
  foreach lib $SRAM_LIB_FILES {
    read_liberty $lib
  }

  # Link the netlist and compare its ports with the abstract
  read_verilog $HANDOFF_DIR/$DESIGN_NAME.v
  link_design $DESIGN_NAME
  set ports [lsort [lmap port [[ord::get_db_block] getBTerms] { $port getName }]]
  read_lef $HANDOFF_DIR/$DESIGN_NAME.lef
  compare_names "netlist and abstract" [abstract_pins SIGNAL] $ports

  # Read the corner's parasitics against the netlist
  read_spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
  # Only outputs that drive no net may lack parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set block [ord::get_db_block]
  set open_outputs 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set iterm [$block findITerm [string map {\\ ""} $name]]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL"
        || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] == 1)} {
      incr open_outputs
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "handoff: FAIL [llength $missing] driven nets have no parasitics, [lrange $missing 0 9]"
    exit 1
  }
  puts "handoff: every driven net of the netlist has parasitics at $corner, $open_outputs outputs drive nothing"

  # Time the netlist against the mode's constraints
  read_sdc $HANDOFF_DIR/${DESIGN_NAME}_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
  puts "handoff: $mode at $corner from the views, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
