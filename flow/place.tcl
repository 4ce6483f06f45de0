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

# Hold the registers where the seed layout placed them, while global
# placement places the logic between them. Unseeded, global placement of
# the sweep-end repair's netlist put the map generator in the south passage
# and the residual pass in channel A, which crowded the read gap and made
# the clk_core tree 0.15 ns later. The seed keeps the units where the plan
# puts them; registers that the seed lacks are placed freely.
set seeded {}
set handle [open $PLACEMENT_SEED]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line " "] name x y orient
  dict set seed $name [list $x $y $orient]
}
close $handle
set unseeded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst isFixed]} {
    continue
  }
  set name [regsub {\$_[A-Z0-9_]+$} [$inst getName] ""]
  if {![dict exists $seed $name]} {
    incr unseeded
    continue
  }
  lassign [dict get $seed $name] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend seeded $inst
}
puts "place: [llength $seeded] registers held at the seed's places, $unseeded placed freely"

# Place globally against the clocks, then let the registers go and spread
# every cell again from there, since the logic placed between held
# registers crowded channel A by 375 tracks
global_placement -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
global_placement -incremental -timing_driven -density $PLACE_DENSITY {*}$GLOBAL_PLACEMENT_ARGS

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

# A gap between stacked macros with no row in it, and with tied pins on
# its faces, gets one short row at its middle under those pins, for their
# tie cells alone. Without it the ties of the port-0 faces' wmask0 pins
# stood at the gap's mouth, up to 156 um of wire from their pins. The row,
# its taps and its rails come after global placement: rails drawn by the
# grid stage changed global placement's routing estimate, and with it the
# whole placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set tap_pitch [ord::microns_to_dbu $TAPCELL_DISTANCE]
set tie_boxes {}
foreach lower $macros {
  set a [$lower getBBox]
  set upper ""
  foreach inst $macros {
    set b [$inst getBBox]
    if {$inst ne $lower && [$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]
        && ($upper eq "" || [$b yMin] < [[$upper getBBox] yMin])} {
      set upper $inst
    }
  }
  if {$upper eq ""} {
    continue
  }
  set b [$upper getBBox]
  set x_low [expr {max([$a xMin], [$b xMin])}]
  set x_high [expr {min([$a xMax], [$b xMax])}]
  set has_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$a yMax] && [$box yMax] <= [$b yMin] && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      set has_row 1
      break
    }
  }
  if {$has_row} {
    continue
  }
  set pins_x {}
  foreach {inst face} [list $lower [$a yMax] $upper [$b yMin]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      if {[[[[$net getFirstOutput] getInst] getMaster] getName] ne $TIE_CELL} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] <= $face && [$box yMax] >= $face} {
        lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $pins_x]} {
    continue
  }
  set middle [expr {([$a yMax] + [$b yMin]) / 2 - $row_height / 2}]
  set index [expr {int(round(double($middle - [$core yMin]) / $row_height))}]
  set y [expr {[$core yMin] + $index * $row_height}]
  set clearance [ord::microns_to_dbu $TIE_ROW_CLEARANCE]
  if {$y - [$a yMax] < $clearance || [$b yMin] - $y - $row_height < $clearance} {
    error "place: the gap between [$lower getName] and [$upper getName] has no row slot $TIE_ROW_CLEARANCE um clear of both faces"
  }
  set margin [ord::microns_to_dbu $TIE_ROW_MARGIN]
  set x0 [expr {max($x_low, [tcl::mathfunc::min {*}$pins_x] - $margin)}]
  set x1 [expr {min($x_high, [tcl::mathfunc::max {*}$pins_x] + $margin)}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  lappend tie_boxes [list $x0 $y $x1 [expr {$index % 2 ? "MX" : "R0"}] [llength $pins_x] [$lower getName] [$upper getName]]
}

set tie_rows {}
if {[llength $tie_boxes]} {
  set met1 [[ord::get_db_tech] findLayer met1]
  set rail_half [expr {[ord::microns_to_dbu $PDN_RAIL_WIDTH] / 2}]
  foreach tie_box $tie_boxes {
    lassign $tie_box x0 y x1 orient pins lower upper
    set index [llength $tie_rows]
    set row [odb::dbRow_create $block TIE_ROW_$index $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $site_width}] $site_width]
    lappend tie_rows $row
    set taps [list $x0 [expr {$x1 - [$tap_master getWidth]}]]
    for {set x [expr {$x0 + $tap_pitch}]} {$x < $x1 - [$tap_master getWidth]} {incr x $tap_pitch} {
      lappend taps [expr {$x - ($x - $x0) % $site_width}]
    }
    foreach x [lsort -unique -integer $taps] {
      set tap [odb::dbInst_create $block $tap_master TAP_TIE_${index}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }

    # Rails on both edges, run west out of the gap to the rails of the row
    # at the same height in the channel, which the grid joins to its straps.
    # The gap holds no strap of its own: a strap between the two port faces
    # would meet nothing but these rails.
    set west ""
    foreach other [$block getRows] {
      set box [$other getBBox]
      if {$other ne $row && [$box yMin] == $y && [$box xMax] <= $x0 && ($west eq "" || [$box xMax] > $west)} {
        set west [$box xMax]
      }
    }
    if {$west eq ""} {
      error "place: no row west of the tie row between $lower and $upper at its height"
    }
    foreach {net_name rail_y} [list VDD [expr {$orient eq "MX" ? $y : $y + $row_height}] \
        VSS [expr {$orient eq "MX" ? $y + $row_height : $y}]] {
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      odb::dbSBox_create $swire $met1 [expr {$west - $site_width}] [expr {$rail_y - $rail_half}] $x1 [expr {$rail_y + $rail_half}] FOLLOWPIN
    }

    # The keep-out of the macro below reaches a little into the row: stop it there
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {!([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100) && [$box xMin] < $x1 && [$box xMax] > $x0
          && [$box yMin] < $y && [$box yMax] > $y && [$box yMax] < $y + $row_height} {
        set clipped [list [$box xMin] [$box yMin] [$box xMax] $y]
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block {*}$clipped
      }
    }
    puts [format "place: tie row %d between %s and %s, x %.2f to %.2f um at y %.2f um, %d tied pins, rails from x %.2f um" \
      $index $lower $upper [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y] $pins [ord::dbu_to_microns $west]]
  }
}

# Set the ties of macro pins that face a tie row on that row, as near under
# their pins as the taps and the other ties leave room, two sites apart for
# the ties' padding
set row_ties 0
set taken [dict create]
foreach row $tie_rows {
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    set ibox [$inst getBBox]
    if {[$inst isPlaced] && [$ibox yMin] == [$box yMin] && [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
      dict lappend taken $row [list [$ibox xMin] [$ibox xMax]]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $TIE_CELL} {
    continue
  }
  set loads {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set loads [concat $loads [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin]]
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [[lindex $loads 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach row $tie_rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$pin_x > [$box xMin] && $pin_x < [$box xMax] && $distance < [ord::microns_to_dbu $GAP_BLOCKAGE_MAX]
        && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $row $distance]
    }
  }
  if {$best eq ""} {
    continue
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set home [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
  set spot ""
  for {set step 0} {$step < 200 && $spot eq ""} {incr step} {
    foreach x [list [expr {$home + $step * $site}] [expr {$home - $step * $site}]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 + 2 * $site && $x + $width > $x0 - 2 * $site} {
          set free 0
          break
        }
      }
      if {$free} {
        set spot $x
        break
      }
    }
  }
  if {$spot eq ""} {
    error "place: no room on [$row getName] for the tie [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $spot [$box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $spot [expr {$spot + $width}]]
  incr row_ties
}
# Close the rest of each tie row to the legalizer, clear of the padding
foreach row $tie_rows {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]] {
    lassign $span x0 x1
    if {$x0 - $site > $x} {
      odb::dbBlockage_create [ord::get_db_block] $x [$box yMin] [expr {$x0 - $site}] [$box yMax]
    }
    set x [expr {max($x, $x1 + $site)}]
  }
  if {$x < [$box xMax]} {
    odb::dbBlockage_create [ord::get_db_block] $x [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "place: $row_ties ties set on [llength $tie_rows] tie rows under their pins"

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
