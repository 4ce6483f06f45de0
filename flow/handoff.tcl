# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

# Read the routed database from the source folder, the final stage unless
# another folder is named
set SOURCE_DIR $BUILD_DIR/final
if {[info exists ::env(HANDOFF_SOURCE)]} {
  set SOURCE_DIR $::env(HANDOFF_SOURCE)
}
set HANDOFF_DIR $BUILD_DIR/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set HANDOFF_DIR $::env(HANDOFF_DIR)
}
set SOURCE_DB $SOURCE_DIR/$DESIGN_NAME.odb
set STEP $::env(HANDOFF_STEP)
file mkdir $HANDOFF_DIR/work

# Corners of the views, each with its cell library. Each corner was
# extracted once by the flow, and every view, the insertion in the
# constraints and the clock report read that one SPEF.
set CORNERS $EXTRACTION_CORNERS
set MODES {func shift capture}
set SRAM_LIB_FILES [lrange $LIB_FILES 1 end]
proc cell_library {corner} {
  return $::PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

# Inline the files that a committed SDC sources, without the input drivers,
# which the chip provides and which a timing model would count into every
# arc from an input. Given the clock insertion of each port budget's clock,
# the result is the block's interface: budgets count from the clock ports,
# and the constraints on the block's own cells and pins are left out.
proc flatten_sdc {path {insertion {}}} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*set\s+constraints_dir\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines "# Input drivers are left to the chip"
      continue
    }
    if {[regexp {^\s*source\s+\$constraints_dir/(\S+)} $line -> name]} {
      if {[dict size $insertion] && $name ne "clocks.sdc"} {
        lappend lines "# constraints/$name holds the block's own cells and pins"
        continue
      }
      lappend lines "# Inlined from constraints/$name"
      lappend lines {*}[flatten_sdc [file join [file dirname $path] $name] $insertion]
      continue
    }
    if {![dict size $insertion]} {
      lappend lines $line
      continue
    }

    # Count each budget from the clock port: an input arrives and an output
    # is due later by the mean insertion
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
      dict set ::BUDGET_CLOCKS $name $clock
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
        $line -> indent command name side budget objects]} {
      set clock [dict get $::BUDGET_CLOCKS $name]
      set latency [dict get $insertion $clock [dict get $::BUDGET_CORNERS $side]]
      set delay [expr {$command eq "set_input_delay" ? $budget + $latency : $budget - $latency}]
      set line [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $objects]
    }
    lappend lines $line
  }
  return $lines
}
set BUDGET_CLOCKS {}
set BUDGET_CORNERS {max ss_100C_1v60 min ff_n40C_1v95}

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
      if {($use eq "SUPPLY") == ([$mterm getSigType] in {POWER GROUND})} {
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
  read_db $SOURCE_DB
  set block [ord::get_db_block]

  # Write the abstract with every used layer blocked over the die
  write_abstract_lef -bloat_occupied_layers $HANDOFF_DIR/$DESIGN_NAME.lef

  # Write the netlists, without the taps and fill, which carry no logic
  set physical_only [concat [list $TAP_CELL_NAME] $FILL_CELLS]
  write_verilog -remove_cells $physical_only $HANDOFF_DIR/$DESIGN_NAME.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $HANDOFF_DIR/${DESIGN_NAME}_pg.v
  puts "handoff: wrote the abstract and the netlists of [llength [$block getBTerms]] ports"
}

if {$STEP eq "liberty"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
  read_liberty [cell_library $corner]
  foreach lib $SRAM_LIB_FILES {
    read_liberty $lib
  }
  read_db $SOURCE_DB
  read_spef $spef

  # Read the mode's constraints without the input drivers, which the model
  # would otherwise count into every arc from an input. The port budgets
  # then count from this corner's mean clock arrival, as sign-off counts
  # them.
  set ::clock_tree_built 1
  set model_sdc $HANDOFF_DIR/work/${mode}_$corner.sdc
  write_lines $model_sdc [list "# Constraints of the $mode mode for the $corner timing view"] \
    [flatten_sdc constraints/$mode.sdc]
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics again, since loads set after them are timed wrongly
  read_spef $spef
  puts "handoff: $mode at $corner, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

  write_timing_model -library_name ${DESIGN_NAME}_${mode}_$corner -cell_name $DESIGN_NAME \
    $HANDOFF_DIR/${DESIGN_NAME}_${mode}_$corner.lib
  puts "handoff: wrote the $mode view at $corner"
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
  read_db $SOURCE_DB
  proc read_parasitics {} {
    foreach corner [dict keys $::CORNERS] {
      read_spef -corner $corner $::HANDOFF_DIR/${::DESIGN_NAME}_$corner.spef
    }
  }
  read_parasitics

  # Read the committed constraints of the mode on the routed layout
  set ::clock_tree_built 1
  set source_sdc constraints/$mode.sdc
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]
  read_parasitics

  # Measure each clock's insertion to its registers at every corner, the
  # mean and the latest
  set insertion {}
  set table {}
  foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner [dict keys $CORNERS] {
      if {![dict exists $sinks $corner]} {
        dict set insertion $clock $corner 0.0
        lappend table [format "#   %-9s %-13s %s" $clock $corner "reaches no register"]
        continue
      }
      set times [dict values [dict get $sinks $corner]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set insertion $clock $corner $mean
      lappend table [format "#   %-9s %-13s %6.3f %7.3f %6d" $clock $corner $mean \
        [tcl::mathfunc::max {*}$times] [llength $times]]
      puts "handoff: $mode $clock at $corner, insertion mean [format %.3f $mean] ns over [llength $times] registers"
    }
  }

  set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : "unknown"}]
  set header [list \
    "# Interface constraints of the $mode mode of $DESIGN_NAME" \
    "# Generated by flow/handoff.tcl from $source_sdc and $SOURCE_DB ($commit)." \
    "#" \
    "# Clock insertion of the routed block, in ns from the clock port to its" \
    "# registers (macros and clock gates left out), with the parasitics of" \
    "# ${DESIGN_NAME}_CORNER.spef and 5% derates. Each register's arrival is taken" \
    "# midway between early and late, and the table gives their mean and the" \
    "# latest of them:" \
    "#" \
    [format "#   %-9s %-13s %6s %7s %6s" clock corner mean latest sinks] \
    {*}$table \
    "#" \
    "# The chip balances its own registers to the mean. Every port budget below" \
    "# counts from the clock port and is the committed budget moved by the mean," \
    "# at ss_100C_1v60 for -max and at ff_n40C_1v95 for -min. At tt_025C_1v80" \
    "# shift each figure by the difference of the means. Sign-off counts the" \
    "# committed budgets through the block's own tree with its derates, so its" \
    "# port slacks differ from those of these figures by a few percent of the" \
    "# insertion."]
  write_lines $HANDOFF_DIR/${DESIGN_NAME}_$mode.sdc $header [flatten_sdc $source_sdc $insertion]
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
  set width [$master getWidth]
  set height [$master getHeight]
  set layers {}
  set inside {}
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] in {POWER GROUND} ? "SUPPLY" : "SIGNAL"}]
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers $use [[$box getTechLayer] getName] 1
        if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
          set on_edge 1
        }
      }
    }
    if {$use eq "SIGNAL" && !$on_edge} {
      lappend inside [$mterm getName]
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  puts "handoff: abstract [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um,\
    [llength $signal_pins] signal pins on [lsort [dict keys [dict get $layers SIGNAL]]],\
    supply pins $supply_pins on [lsort [dict keys [dict get $layers SUPPLY]]],\
    obstructions on [lsort -unique $blocked]"
  if {[llength $inside]} {
    puts "handoff: FAIL [llength $inside] signal pins lie off the block's edges, [lrange $inside 0 9]"
    exit 1
  }
  if {"met5" in [concat $blocked [dict keys [dict get $layers SIGNAL]] [dict keys [dict get $layers SUPPLY]]]} {
    puts "handoff: FAIL the abstract uses met5, which belongs to the chip's grid"
    exit 1
  }
  if {[dict keys [dict get $layers SUPPLY]] ne "met4"} {
    puts "handoff: FAIL the supply pins are on [dict keys [dict get $layers SUPPLY]], not met4"
    exit 1
  }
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
  foreach mode $MODES {
    foreach corner [dict keys $CORNERS] {
      set library ${DESIGN_NAME}_${mode}_$corner
      read_liberty $HANDOFF_DIR/$library.lib
      compare_names "abstract and $mode view at $corner" $signal_pins [liberty_pins $library $DESIGN_NAME]
    }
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
  # Only cell outputs and input ports that reach no other pin may lack
  # parasitics. The extractor writes no net for an input that drives
  # nothing.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set block [ord::get_db_block]
  set open_outputs 0
  set open_inputs 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set iterm [$block findITerm [string map {\\ ""} $name]]
    set bterm [$block findBTerm [string map {\\ ""} $name]]
    set term [expr {$iterm ne "NULL" ? $iterm : $bterm}]
    if {$term ne "NULL" && ([$term getNet] eq "NULL"
        || [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] == 1)} {
      if {$iterm ne "NULL"} {
        incr open_outputs
      } else {
        incr open_inputs
      }
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "handoff: FAIL [llength $missing] driven nets have no parasitics, [lrange $missing 0 9]"
    exit 1
  }
  puts "handoff: every driven net of the netlist has parasitics at $corner,\
    $open_outputs outputs and $open_inputs inputs drive nothing"

  # Time the netlist against the mode's interface constraints and the
  # committed constraints of its own cells and pins. The interface counts
  # -max budgets at ss_100C_1v60 and -min budgets at ff_n40C_1v95.
  set interface $HANDOFF_DIR/${DESIGN_NAME}_$mode.sdc
  read_sdc $interface
  set channel [open $interface]
  foreach {line name} [regexp -all -inline -line {^# constraints/(\S+) holds} [read $channel]] {
    read_sdc constraints/$name
  }
  close $channel
  set_propagated_clock [all_clocks]
  read_spef $HANDOFF_DIR/${DESIGN_NAME}_$corner.spef
  if {$corner eq [dict get $BUDGET_CORNERS max]} {
    puts "handoff: $mode at $corner from the views, setup [format %.3f [worst_slack -max]] ns"
  } else {
    puts "handoff: $mode at $corner from the views, hold [format %.3f [worst_slack -min]] ns"
  }
}
