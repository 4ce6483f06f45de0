# Placement

source [file join [file dirname [info script]] setup.tcl]
read_stage scan

# Hold the clock controllers beside the clock pins, where the trees'
# roots stand. Left free, they followed the clock gates' test enables,
# which their scan_en synchronizers drive, to the foot of channel A; the
# pins then drove 0.5 mm of wire to them, and tck in shift reached the
# roots 0.46 ns later than the functional clocks. The fence keeps every
# other cell out, so it is only as large as its cells need at
# CLOCK_CONTROL_DENSITY, and it serves global placement alone.
set block [ord::get_db_block]
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp $CLOCK_CONTROL_PATTERN [$inst getName]]} {
    lappend members $inst
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
}
if {![llength $members]} {
  error "place: no cell matches the clock controllers' pattern $CLOCK_CONTROL_PATTERN"
}
set pin_y {}
foreach port $CLOCK_CONTROL_PINS {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place: no clock pin $port"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
set height [ord::microns_to_dbu [expr {$area / $CLOCK_CONTROL_DENSITY / $CLOCK_CONTROL_WIDTH}]]
set y0 [expr {max([$core yMin], [tcl::mathop::+ {*}$pin_y] / [llength $pin_y] - $height / 2)}]
set region [odb::dbRegion_create $block clock_control]
odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + [ord::microns_to_dbu $CLOCK_CONTROL_WIDTH]}] [expr {$y0 + $height}]
set group [odb::dbGroup_create $region clock_control]
foreach inst $members {
  $group addInst $inst
}
puts [format "place: %d cells of the clock controllers held from y %.1f to %.1f um" [llength $members] \
  [ord::dbu_to_microns $y0] [ord::dbu_to_microns [expr {$y0 + $height}]]]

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
# within the gap band. Timing-driven global placement buffers the nets that
# it finds long, the read data among them, so a register may stand behind a
# chain of buffers or inverters: a chain that keeps the sense is removed,
# and the register takes the pin's net again, with no logic in front.
set keepout [ord::microns_to_dbu [expr {$GAP_ROW_KEEPOUT + 0.5}]]
set captures 0
set unchained 0
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set chain {}
    set inversions 0
    while {[llength $sinks] == 1 && [regexp $READ_CHAIN_CELLS [[[[lindex $sinks 0] getInst] getMaster] getName] -> kind]} {
      set cell [[lindex $sinks 0] getInst]
      lappend chain $cell
      incr inversions [string match *inv $kind]
      set output [lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$output getNet] eq "NULL"} {
        set sinks {}
        break
      }
      set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    }
    if {[llength $sinks] != 1} {
      continue
    }
    set register [[lindex $sinks 0] getInst]
    if {![regexp {__s?df} [[$register getMaster] getName]] || [$register getPlacementStatus] in {FIRM LOCKED COVER}
        || $inversions % 2} {
      continue
    }
    if {[llength $chain]} {
      set d_pin [lindex $sinks 0]
      $d_pin disconnect
      $d_pin connect $net
      set chain_nets [lmap cell $chain {[lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet}]
      foreach cell $chain {
        odb::dbInst_destroy $cell
      }
      foreach chain_net $chain_nets {
        if {[llength [$chain_net getITerms]] == 0 && [llength [$chain_net getBTerms]] == 0} {
          odb::dbNet_destroy $chain_net
        }
      }
      incr unchained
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
puts "place: $captures read-data registers moved to their SRAM pins, $unchained of them taken off a chain of buffers"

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

# The fence served global placement only: the tree's cells and later
# repairs join no group, and the legalizer would push them out of it
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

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
