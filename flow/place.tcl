# Placement

source [file join [file dirname [info script]] setup.tcl]
read_stage scan

# Hold the clk_core datapath in channel B, between the phase column's
# read ports and the map column. Left free, the residual pass and the
# sequencer were drawn into channel A by the register channels, and their
# read data crossed the phase column through a read gap, which overflowed.
# Registers that capture SRAM read data stay out of the group, since they
# stand at their pins in the gaps.
set block [ord::get_db_block]
set phase_box [[dict get [find_macros {^g_phase\\?\[(\d+)\\?\]}] 0] getBBox]
set map_box [[dict get [find_macros {^g_map\\?\[(\d+)\\?\]}] 0] getBBox]
set halo [ord::microns_to_dbu [lindex $MACRO_PLACE_HALO 0]]
set region [odb::dbRegion_create $block core_datapath]
odb::dbBox_create $region [expr {[$phase_box xMax] + $halo}] [[$block getCoreArea] yMin] \
  [expr {[$map_box xMin] - $halo}] [[$block getCoreArea] yMax]
set group [odb::dbGroup_create $region core_datapath]
set members 0
foreach inst [$block getInsts] {
  if {![regexp $CORE_DATAPATH_PATTERN [$inst getName]]} {
    continue
  }
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL" && [[$d getNet] getFirstOutput] ne "NULL"} {
    if {[[[[[$d getNet] getFirstOutput] getInst] getMaster] isBlock]} {
      continue
    }
  }
  $group addInst $inst
  incr members
}
puts "place: $members cells of the clk_core datapath held in channel B"

# Place globally against the clocks
global_placement -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS

# Drop the partial blockages of the gaps, which served the global placer only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Move each register that captures SRAM read data to the first row beside
# its pin. The SRAM outputs drive 27.56 fF at most, so the wire must stay
# within the gap band.
set keepout [ord::microns_to_dbu [expr {$GAP_ROW_KEEPOUT + 0.5}]]
set captures 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $sinks] != 1} {
      continue
    }
    set register [[lindex $sinks 0] getInst]
    if {![regexp {__s?df} [[$register getMaster] getName]] || [$register getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set pin_y [expr {[$macro_box yMin] - $keepout - [[$register getMaster] getHeight]}]
    } else {
      set pin_y [expr {[$macro_box yMax] + $keepout}]
    }
    $register setLocation $pin_x $pin_y
    incr captures
  }
}
puts "place: $captures read-data registers moved to their SRAM pins"

# Give every constant input a tie cell of its own beside it. One tie for a
# whole net ran a constant over 1.4 mm to 35 loads. The spare groups come
# later with their own ties, which this must not split.
set ties_before [llength [get_cells -quiet -filter "ref_name == $TIE_CELL" *]]
foreach port {LO HI} {
  repair_tie_fanout -separation $TIE_SEPARATION -dont_touch_loads [get_lib_pins */$TIE_CELL/$port]
}
puts "place: [llength [get_cells -quiet -filter "ref_name == $TIE_CELL" *]] tie cells, $ties_before before"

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

  # Leave a tied pin on its own tie cell
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $TIE_CELL} {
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

# Add the spare cell groups among the placed registers
source [file join [file dirname [info script]] spares.tcl]

# Stitch the chains by location, then buffer long nets and scan_en
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every switching port, so that no port meets logic directly.
# Clock ports and ports held constant by the functional mode are skipped.
# test_mode and scan_en are constant in every mode.
buffer_ports -inputs -outputs

# Buffer the scan outputs too, which are constant in the functional mode
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_out} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $FEED_BUFFER \
      -buffer_name scan_out_buffer -net_name scan_out_port
  }
}
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $MAX_WIRE_LENGTH {*}$DESIGN_REPAIR_MARGINS

# Legalize, keeping conb_1 off its neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair setup on the placement's wires, then legalize what moved
if {$PLACE_REPAIR_TIMING} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $SETUP_MARGIN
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
