# Delays of a routed layout at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

# Inputs come from the environment: SDF_DB (the routed database), SDF_CORNER
# (ss or ff), SDF_SPEF (the parasitics that sign-off extracts from the same
# layout at that corner) and SDF_DIR (the folder for the delays)
foreach name {SDF_DB SDF_CORNER SDF_SPEF SDF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdf: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(SDF_CORNER)
set spef $::env(SDF_SPEF)
set out_dir $::env(SDF_DIR)
file mkdir $out_dir

# Take the cells of the same corner as the parasitics. The SRAMs have
# typical views only, so they keep one set of delays.
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 ss_100C_1v60}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 ff_n40C_1v95}
}
if {![dict exists $corners $corner]} {
  puts "sdf: FAIL no corner $corner, only [dict keys $corners]"
  exit 1
}
lassign [dict get $corners $corner] library spef_corner
if {![file exists $spef]} {
  puts "sdf: FAIL no parasitics $spef"
  exit 1
}
if {[string first $spef_corner [file tail $spef]] < 0} {
  puts "sdf: FAIL $spef is not named for $spef_corner"
  exit 1
}
read_liberty $PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/$library.lib
foreach lib [lrange $LIB_FILES 1 end] {
  read_liberty $lib
}
read_db $::env(SDF_DB)

# Refuse a layout that is not routed yet
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "sdf: FAIL $::env(SDF_DB) holds no routed wires"
  exit 1
}

# Read the clocks, port drivers and loads alone. A mode's case analysis
# would leave out the arcs from scan_en and test_mode, which the simulation
# toggles.
read_sdc constraints/clocks.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Stop where a net that drives a pin has no parasitics. An output with no
# load and an input port that reaches nothing may lack them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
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
  puts "sdf: FAIL [llength $missing] driven nets have no parasitics in $spef, [lrange $missing 0 9]"
  exit 1
}

# Write the delays, with names split on / so that the flat netlist's dots
# stay part of each instance name
set sdf $out_dir/${DESIGN_NAME}_$corner.sdf
write_sdf -divider / -digits 4 $sdf
puts "sdf: $corner delays of $routed routed nets from $spef in $sdf"
