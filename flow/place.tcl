# Placement

source [file join [file dirname [info script]] setup.tcl]
read_stage scan

# Place globally against the clocks
global_placement -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS

# Drop the partial blockages of the gaps, which served the global placer only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Feed the write port of the last phase macro from the north end of channel
# A, so that its bus runs east along the north edge. Left on the shared nets,
# it crosses the phase column through the narrow gap between the port-0
# faces, which the crossing nets already fill.
set phase [find_macros {^g_phase\\?\[(\d+)\\?\]}]
set feed_macro [dict get $phase [expr {[dict size $phase] - 1}]]
set feed_x [expr {[ord::dbu_to_microns [[[dict get $phase 0] getBBox] xMin]] - [lindex $MACRO_PLACE_HALO 0] - $FEED_OFFSET}]
set feed_y [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]] - $FEED_OFFSET}]
set feeds {}
set fed_pins {}
foreach iterm [$feed_macro getITerms] {
  if {![regexp $FEED_PINS [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin "[$feed_macro getName]/[[$iterm getMTerm] getName]"
  lappend fed_pins $pin $iterm
  lappend feeds [insert_buffer -buffer_cell $FEED_BUFFER -load_pins [get_pins $pin] \
    -location [list $feed_x [expr {$feed_y - 3 * [llength $feeds]}]] -buffer_name phase_feed -net_name phase_feed]
}

# Drive each fed pin again from beside the macro, so that the long feed wire
# does not set the slew at the pin
set feed_box [$feed_macro getBBox]
set near_y [expr {[ord::dbu_to_microns [$feed_box yMax]] + [lindex $MACRO_PLACE_HALO 0] + 2}]
foreach {pin iterm} $fed_pins {
  set pin_box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lappend feeds [insert_buffer -buffer_cell $FEED_BUFFER -load_pins [get_pins $pin] \
    -location [list $pin_x $near_y] -buffer_name phase_near -net_name phase_near]
}
set_dont_touch $feeds
puts "place: [llength $feeds] buffers feed the write pins of [$feed_macro getName] from the north"

# Stitch the chains by location, then buffer long nets and scan_en
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
repair_design -case_ports

# Legalize, keeping conb_1 off its neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair setup on the placement's wires, then legalize what moved
if {$PLACE_REPAIR_TIMING} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0
  detailed_placement
}
check_placement -verbose
optimize_mirroring

# Join the supplies of the cells that placement and repair added
global_connect
check_supplies
check_macros
check_constrained

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $BUILD_DIR/place/timing.rpt

write_stage place 1
write_verilog -remove_cells [list $TAP_CELL_NAME] $BUILD_DIR/place/$DESIGN_NAME.v
