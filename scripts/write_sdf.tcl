# Delays of a routed layout at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

# Inputs come from the environment: SDF_DB (the routed database), SDF_CORNER
# (ss or ff) and SDF_DIR (the folder for the parasitics and delays)
foreach name {SDF_DB SDF_CORNER SDF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdf: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(SDF_CORNER)
set out_dir $::env(SDF_DIR)
file mkdir $out_dir

# Take the cells and the PDK's extraction rules of the same corner. The
# SRAMs have typical views only, so they keep one set of delays.
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 max}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
  puts "sdf: FAIL no corner $corner, only [dict keys $corners]"
  exit 1
}
lassign [dict get $corners $corner] library rules
read_liberty $PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/$library.lib
foreach lib [lrange $LIB_FILES 1 end] {
  read_liberty $lib
}
read_db $::env(SDF_DB)

# Refuse a layout that is not routed yet
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "sdf: FAIL $::env(SDF_DB) holds no routed wires"
  exit 1
}

# Extract the routed wires
set spef $out_dir/${DESIGN_NAME}_$corner.spef
extract_parasitics -ext_model_file $PDK_DIR/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef

# Read the clocks, port drivers and loads alone. A mode's case analysis
# would leave out the arcs from scan_en and test_mode, which the simulation
# toggles.
read_sdc constraints/clocks.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Write the delays, with names split on / so that the flat netlist's dots
# stay part of each instance name
set sdf $out_dir/${DESIGN_NAME}_$corner.sdf
write_sdf -divider / -digits 4 $sdf
puts "sdf: $corner delays of $routed routed nets in $sdf"
