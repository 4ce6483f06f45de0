# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set halo [lindex $MACRO_PLACE_HALO 0]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground

# Cut the rows at the macro keep-outs and place the taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $MIN_ROW_WIDTH

# Add rows, with taps, where the cutter left none between stacked macros and
# beside their port edges. The registers that capture the read data must sit
# at the pins. Rows keep GAP_ROW_KEEPOUT from a port edge, clear of the ring
# bars and their vias.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] \
      [expr {[$box yMin] - [ord::microns_to_dbu $GAP_ROW_KEEPOUT]}] \
      [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] \
      [expr {[$box yMax] + [ord::microns_to_dbu $GAP_ROW_KEEPOUT]}]]
  }
}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set tap_pitch [ord::microns_to_dbu $TAPCELL_DISTANCE]
set min_row [ord::microns_to_dbu $MIN_ROW_WIDTH]
set added_rows 0
set added_taps 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  set index [expr {($y - [$core yMin]) / $row_height}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  # Take the free spans of this row slot
  set spans [list [list [$core xMin] [$core xMax]]]
  set taken {}
  if {[dict exists $rows_at $y]} {
    foreach entry [dict get $rows_at $y] {
      lappend taken [lrange $entry 0 1]
      set orient [lindex $entry 2]
    }
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y1 && $y + $row_height > $y0} {
      lappend taken [list $x0 $x1]
    }
  }
  foreach cut $taken {
    lassign $cut cut0 cut1
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {$cut1 <= $x0 || $cut0 >= $x1} {
        lappend left $span
        continue
      }
      if {$cut0 > $x0} {
        lappend left [list $x0 $cut0]
      }
      if {$cut1 < $x1} {
        lappend left [list $cut1 $x1]
      }
    }
    set spans $left
  }
  # Snap each span to the sites and fill it with a row and taps
  foreach span $spans {
    lassign $span x0 x1
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width}]
    if {$x1 - $x0 < $min_row} {
      continue
    }
    set sites [expr {($x1 - $x0) / $site_width}]
    odb::dbRow_create $block GAP_ROW_${index}_$added_rows $site $x0 $y $orient HORIZONTAL \
      $sites $site_width
    incr added_rows
    set tap_width [$tap_master getWidth]
    set taps [list $x0]
    for {set x [expr {$x0 + $tap_pitch}]} {$x < $x1 - $tap_width} {incr x $tap_pitch} {
      lappend taps [expr {$x - ($x - $x0) % $site_width}]
    }
    lappend taps [expr {$x1 - $tap_width}]
    foreach x [lsort -unique -integer $taps] {
      set tap [odb::dbInst_create $block $tap_master TAP_GAP_$added_taps]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr added_taps
    }
  }
}
puts "grid: $added_rows rows with $added_taps taps added beside the macro port edges"

# Bring the keep-outs above and below each macro in to the new rows
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    if {[$box xMin] == [$macro xMin] - $margin && [$box yMin] == [$macro yMin] - $margin
        && [$box xMax] == [$macro xMax] + $margin && [$box yMax] == [$macro yMax] + $margin} {
      set keepout [ord::microns_to_dbu $GAP_ROW_KEEPOUT]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block [expr {[$macro xMin] - $margin}] [expr {[$macro yMin] - $keepout}] \
        [expr {[$macro xMax] + $margin}] [expr {[$macro yMax] + $keepout}]
      break
    }
  }
}
global_connect

# Stop the straps short of the SRAM port edges, where the router needs room
# to reach the met4 pins, and out of the corridors of the ring stubs below.
# pdngen respects these obstructions, which are gone before routing.
set met4 [[ord::get_db_tech] findLayer met4]
set strap_gap [ord::microns_to_dbu $SRAM_STRAP_GAP]
set corridor_depth [ord::microns_to_dbu [expr {$SRAM_BAR_OFFSET_VDD + $SRAM_BAR_WIDTH + 1}]]
set corridor_margin [ord::microns_to_dbu 0.5]
set strap_stops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend strap_stops [odb::dbObstruction_create $block $met4 [$box xMin] [expr {[$box yMin] - $strap_gap}] \
    [$box xMax] [$box yMin]]
  lappend strap_stops [odb::dbObstruction_create $block $met4 [$box xMin] [$box yMax] \
    [$box xMax] [expr {[$box yMax] + $strap_gap}]]
  foreach pin_name {vccd1 vssd1} {
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        set x0 [expr {[$box xMin] + $x0 - $corridor_margin}]
        set x1 [expr {[$box xMin] + $x1 + $corridor_margin}]
        lappend strap_stops [odb::dbObstruction_create $block $met4 $x0 [expr {[$box yMin] - $corridor_depth}] \
          $x1 [$box yMin]]
        lappend strap_stops [odb::dbObstruction_create $block $met4 $x0 [$box yMax] \
          $x1 [expr {[$box yMax] + $corridor_depth}]]
      }
    }
  }
}

# Build met1 rails and met4 straps, the straps being the block's supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers [list met1 $PDN_STRAP_LAYER]
pdngen
foreach obstruction $strap_stops {
  odb::dbObstruction_destroy $obstruction
}

# Tie each SRAM ring to the core straps through the keep-out. The met3 ring
# sides lie behind thin obstruction strips of the LEF, which have no metal in
# the GDS, while the met4 ring sides run out to both port edges between the
# corner and the first signal pin. A met4 stub carries each side out of the
# macro onto a short met3 bar, which crosses the nearest straps of its net.
# The bars stay near the corners to leave the gaps' met3 tracks to the buses.
set tech [ord::get_db_tech]
set met3 [$tech findLayer met3]
set via34 [$tech findVia M3M4_PR]
set bar_width [ord::microns_to_dbu $SRAM_BAR_WIDTH]
set bar_reach [ord::microns_to_dbu $SRAM_BAR_REACH]
set ring_width [ord::microns_to_dbu 1.74]
set spacing [ord::microns_to_dbu 0.4]
set via_pitch [ord::microns_to_dbu 0.4]
set via_margin [ord::microns_to_dbu 0.2]
set core [$block getCoreArea]

# Keep the bars inside the keep-out, clear of the rails' via stacks
set bar_limit [ord::microns_to_dbu [expr {$halo - 4}]]

# Fill the overlap of two boxes with single via3 cuts
proc add_vias {wire box_a box_b} {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  set cuts 0
  for {set x [expr {max($ax0, $bx0) + $::via_margin}]} {$x <= min($ax1, $bx1) - $::via_margin} {incr x $::via_pitch} {
    for {set y [expr {max($ay0, $by0) + $::via_margin}]} {$y <= min($ay1, $by1) - $::via_margin} {incr y $::via_pitch} {
      odb::dbSBox_create $wire $::via34 $x $y STRIPE
      incr cuts
    }
  }
  return $cuts
}

# Tell whether two boxes come closer than the spacing
proc too_close {box_a box_b} {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  expr {$bx0 < $ax1 + $::spacing && $bx1 > $ax0 - $::spacing && $by0 < $ay1 + $::spacing && $by1 > $ay0 - $::spacing}
}

# Collect the core straps
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $met4} {
        dict lappend straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set bar_offsets [dict create VDD [ord::microns_to_dbu $SRAM_BAR_OFFSET_VDD] VSS [ord::microns_to_dbu $SRAM_BAR_OFFSET_VSS]]
set stub_count 0
set cut_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set height [$master getHeight]
  set width [$master getWidth]
  foreach {pin_name net_name} {vccd1 VDD vssd1 VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set offset [dict get $bar_offsets $net_name]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set joined 0

    # Take each upright ring side to both port edges
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $met4} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        foreach edge {bottom top} {
          if {$edge eq "bottom"} {
            set stub [list $x0 [expr {-$offset - $bar_width}] $x1 [expr {[$shape yMin] + $ring_width}]]
            set bar_y [list [expr {-$offset - $bar_width}] [expr {-$offset}]]
          } else {
            set stub [list $x0 [expr {[$shape yMax] - $ring_width}] $x1 [expr {$height + $offset + $bar_width}]]
            set bar_y [list [expr {$height + $offset}] [expr {$height + $offset + $bar_width}]]
          }

          # Move the stub and bar into place
          set placed {}
          foreach local [list $stub [list [expr {$x0 - $bar_reach}] [lindex $bar_y 0] [expr {$x1 + $bar_reach}] [lindex $bar_y 1]]] {
            lassign $local lx0 ly0 lx1 ly1
            if {$orient in {MX R180}} {
              lassign [list [expr {$height - $ly1}] [expr {$height - $ly0}]] ly0 ly1
            }
            if {$orient in {MY R180}} {
              lassign [list [expr {$width - $lx1}] [expr {$width - $lx0}]] lx0 lx1
            }
            lappend placed [list [expr {max($lx0 + [$box xMin], [$core xMin], [$box xMin] - $bar_limit)}] \
              [expr {$ly0 + [$box yMin]}] \
              [expr {min($lx1 + [$box xMin], [$core xMax], [$box xMax] + $bar_limit)}] [expr {$ly1 + [$box yMin]}]]
          }
          lassign $placed stub_box bar_box

          # Skip a stub that would meet a strap of the other net
          set clear 1
          foreach strap [dict get $straps $other] {
            if {[too_close $stub_box $strap]} {
              set clear 0
            }
          }
          if {!$clear} {
            puts "grid: [$inst getName] $pin_name $edge stub at [ord::dbu_to_microns [lindex $stub_box 0]] skipped beside a $other strap"
            continue
          }

          # Join the bar to the straps that cross it
          lassign $bar_box bx0 by0 bx1 by1
          set crossings {}
          foreach strap [dict get $straps $net_name] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 >= $bx0 && $sx1 <= $bx1 && $sy0 <= $by0 && $sy1 >= $by1} {
              lappend crossings $strap
            }
          }
          if {![llength $crossings]} {
            continue
          }
          odb::dbSBox_create $wire $met4 {*}$stub_box STRIPE
          odb::dbSBox_create $wire $met3 {*}$bar_box STRIPE
          incr cut_count [add_vias $wire $bar_box $stub_box]
          foreach strap $crossings {
            incr cut_count [add_vias $wire $bar_box $strap]
          }
          incr stub_count
          incr joined
        }
      }
    }
    if {!$joined} {
      error "grid: no stub joins [$inst getName] $pin_name to the $net_name straps"
    }
  }
}
puts "grid: $stub_count ring stubs and $cut_count via3 cuts join the SRAM rings to the straps"

check_supplies
write_stage grid
