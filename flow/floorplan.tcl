# Floorplan

source [file join [file dirname [info script]] setup.tcl]

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $BUILD_DIR/synth/$DESIGN_NAME.v
link_design $DESIGN_NAME
read_constraints

set block [ord::get_db_block]
set halo [lindex $MACRO_PLACE_HALO 0]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set keepout_area [expr {$keepout_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Take the frozen outline, which the chip top's abstract depends on
lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $PLACE_SITE \
  -die_area $DIE_AREA \
  -core_area $CORE_AREA
source $PLATFORM_DIR/make_tracks.tcl

file mkdir $BUILD_DIR/floorplan
set report [open $BUILD_DIR/floorplan/outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "keepout_area_um2 %.1f" $keepout_area]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "die_width_um %.2f" $die_x1]
puts $report [format "die_height_um %.2f" $die_y1]
puts $report [format "utilization_pct %.1f" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area - $keepout_area)}]]

# Find the macros by name
set basis [find_macros {^g_basis\\?\[(\d+)\\?\]}]
set phase [find_macros {^g_phase\\?\[(\d+)\\?\]}]
set map [find_macros {^g_map\\?\[(\d+)\\?\]}]
if {[dict size $basis] != 3 || [dict size $phase] != 4 || [dict size $map] != 2} {
  error "floorplan: expected 3 basis, 4 phase and 2 map macros, found [dict size $basis], [dict size $phase] and [dict size $map]"
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [macro_size [dict get $basis 0]] basis_width basis_height
lassign [macro_size [dict get $phase 0]] phase_width phase_height

# Share the width left by the three macro columns among the channels
set channels [expr {$core_width - $basis_width - 2 * $phase_width - $CHANNEL_E_WIDTH}]
set channel_a [expr {$channels * $CHANNEL_A_SHARE / ($CHANNEL_A_SHARE + $CHANNEL_B_SHARE)}]
if {$channels < 2 * (2 * $halo + $MIN_ROW_WIDTH)} {
  error "floorplan: channels of [format %.1f $channels] um are too narrow"
}
set basis_x [expr {$core_x0 + $BASIS_TRACK_SHIFT}]
set phase_x [expr {$core_x0 + $basis_width + $channel_a}]
set east_x [expr {$core_x1 - $CHANNEL_E_WIDTH - $phase_width}]

# Put a macro so that its top edge lies just above a routing gcell line,
# moving it down or up to the nearest such place, or leave it where asked
proc place_on_grid {inst x y orient {direction down}} {
  lassign [macro_size $inst] width height
  set grid $::MACRO_ROUTE_GRID
  set steps [expr {($y + $height - $::MACRO_TOP_OFFSET) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  set top [expr {$steps * $grid + $::MACRO_TOP_OFFSET}]
  if {$direction eq "exact"} {
    set top [expr {$y + $height}]
  }
  set x [expr {round($x / 0.46) * 0.46}]
  set y [expr {round(($top - $height) / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $y
}

# Stack the basis tables under the north edge, gaps open east
set y [expr {$core_y1 - $BASIS_TOP_GAP - $basis_height}]
set basis_y2 [place_on_grid [dict get $basis 2] $basis_x $y [lindex $BASIS_ORIENTATIONS 2]]
set y [expr {$basis_y2 - $BASIS_GAP - $basis_height}]
set basis_y1 [place_on_grid [dict get $basis 1] $basis_x $y [lindex $BASIS_ORIENTATIONS 1]]
set y [expr {$basis_y1 - $BASIS_GAP - $basis_height}]
set basis_y0 [place_on_grid [dict get $basis 0] $basis_x $y [lindex $BASIS_ORIENTATIONS 0]]

# Stack the phase buffer on the south passage. Its height leaves no room to
# move the macros onto the gcell lines, so they stand exactly where the gaps
# put them.
set y [expr {$core_y0 + $PHASE_PASSAGE_MIN}]
set phase_y0 [place_on_grid [dict get $phase 0] $phase_x $y [lindex $PHASE_ORIENTATIONS 0] exact]
set y [expr {$phase_y0 + $phase_height + [lindex $PHASE_GAPS 0]}]
set phase_y1 [place_on_grid [dict get $phase 1] $phase_x $y [lindex $PHASE_ORIENTATIONS 1] exact]
set y [expr {$phase_y1 + $phase_height + [lindex $PHASE_GAPS 1]}]
set phase_y2 [place_on_grid [dict get $phase 2] $phase_x $y [lindex $PHASE_ORIENTATIONS 2] exact]
set passage [expr {$phase_y0 - $core_y0}]
set phase_top_gap [expr {$core_y1 - $phase_y2 - $phase_height}]
if {$phase_top_gap < $PHASE_TOP_GAP} {
  error "floorplan: the phase column leaves [format %.1f $phase_top_gap] um at the north edge, under $PHASE_TOP_GAP"
}

# Face the map banks' read ports across one gap, the last phase macro above
set y [expr {$core_y0 + $EAST_BOTTOM_GAP + $MACRO_ROUTE_GRID}]
set map_y0 [place_on_grid [dict get $map 0] $east_x $y [lindex $MAP_ORIENTATIONS 0]]
set y [expr {$map_y0 + $phase_height + $MAP_GAP + $MACRO_ROUTE_GRID}]
set map_y1 [place_on_grid [dict get $map 1] $east_x $y [lindex $MAP_ORIENTATIONS 1]]
set y [expr {$core_y1 - $EAST_TOP_GAP - $phase_height}]
set phase_y3 [place_on_grid [dict get $phase 3] $east_x $y [lindex $PHASE_ORIENTATIONS 3]]
if {$phase_y3 - $map_y1 - $phase_height < 2 * $halo} {
  error "floorplan: no room between the map banks and the last phase macro"
}

check_macros
check_constrained

# Keep cells clear of the macros
foreach inst [concat [dict values $basis] [dict values $phase] [dict values $map]] {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Keep random logic out of the narrow gaps between stacked macros, where the
# buses of both macros run to the channels. A partial blockage still leaves
# room for the registers that capture the read data at the pins.
set columns [list [dict values $basis] [lrange [dict values $phase] 0 2] \
  [concat [dict values $map] [list [dict get $phase 3]]]]
set core_box [$block getCoreArea]
set gaps 0
foreach column $columns {
  set edges [list [$core_box yMin]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column] {
    lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  lappend edges [$core_box yMax]
  set box [[lindex $column 0] getBBox]
  foreach {gap_y0 gap_y1} $edges {
    if {$gap_y1 - $gap_y0 > [ord::microns_to_dbu $GAP_BLOCKAGE_MAX]} {
      continue
    }
    set gap [odb::dbBlockage_create $block [$box xMin] $gap_y0 [$box xMax] $gap_y1]
    $gap setMaxDensity $GAP_MAX_DENSITY
    incr gaps

    # Thin out the cells at both mouths of the gap too, where the buses
    # leave it beside the side pins of both macros
    set depth [ord::microns_to_dbu [expr {$halo + $MOUTH_DEPTH}]]
    set reach [ord::microns_to_dbu $halo]
    foreach {x0 x1} [list [expr {[$box xMin] - $depth}] [$box xMin] [$box xMax] [expr {[$box xMax] + $depth}]] {
      set x0 [expr {max($x0, [$core_box xMin])}]
      set x1 [expr {min($x1, [$core_box xMax])}]
      if {$x1 > $x0} {
        set mouth [odb::dbBlockage_create $block $x0 [expr {max($gap_y0 - $reach, [$core_box yMin])}] \
          $x1 [expr {min($gap_y1 + $reach, [$core_box yMax])}]]
        $mouth setMaxDensity $MOUTH_MAX_DENSITY
      }
    }
  }
}
puts $report "partly blocked gaps $gaps"

# Thin out the north end of channel A, where the phase column's shared
# write buses and the feed of the last phase macro turn west. Its edges
# went a track or two over the adjusted route capacity with some
# placements.
lassign $CHANNEL_A_NORTH_BLOCKAGE north_depth north_density
set north [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$core_x0 + $basis_width}]] [ord::microns_to_dbu [expr {$core_y1 - $north_depth}]] \
  [ord::microns_to_dbu $phase_x] [ord::microns_to_dbu $core_y1]]
$north setMaxDensity $north_density

# Thin out the south end of channel B too, where the result bundle comes
# out of the south passage and turns north
lassign $CHANNEL_B_SOUTH_BLOCKAGE south_depth south_density
set south [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$phase_x + $phase_width}]] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $east_x] [ord::microns_to_dbu [expr {$core_y0 + $south_depth}]]]
$south setMaxDensity $south_density

puts $report [format "channel_a_um %.1f" $channel_a]
puts $report [format "channel_b_um %.1f" [expr {$east_x - $phase_x - $phase_width}]]
puts $report [format "south_passage_um %.1f" $passage]
puts $report [format "phase_gaps_um %.1f %.1f %.1f" [expr {$phase_y1 - $phase_y0 - $phase_height}] \
  [expr {$phase_y2 - $phase_y1 - $phase_height}] $phase_top_gap]
puts $report [format "map_gap_um %.1f" [expr {$map_y1 - $map_y0 - $phase_height}]]
close $report

# Place the pins by interface
set map_gap_y0 [expr {$map_y0 + $phase_height}]
set southwest_y1 [expr {$basis_y0 - $halo}]
set channel_a_x0 [expr {$basis_x + $basis_width}]
set channel_a_x1 $phase_x
set phase_x1 [expr {$phase_x + $phase_width}]
set regions [dict create \
  left left:$core_y0-$southwest_y1 \
  right right:$map_gap_y0-$map_y1 \
  top top:$channel_a_x0-$channel_a_x1 \
  bottom bottom:$channel_a_x0-$phase_x1]
dict for {side names} $PIN_SIDES {
  set_io_pin_constraint -pin_names [get_ports $names] -region [dict get $regions $side]
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# Hold every pin where the released abstract has it. The pin placer follows
# the netlist, and a new revision would otherwise move pins by a few tracks.
set die [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$die getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$die getDieArea] yMax]]
set held_pins 0
set pin_table [open $PIN_TABLE]
set edge ""
foreach line [split [read $pin_table] "\n"] {
  if {[regexp {^(West|East|North|South) edge$} $line -> edge]} {
    continue
  }
  if {![regexp {^``([^`]+)``\s+\S+\s+(met\d)\s+([\d.]+)$} $line -> name layer position]} {
    continue
  }
  lassign [dict get $PIN_SIZES $layer] width height
  switch -- $edge {
    West {set location [list [expr {$width / 2}] $position]}
    East {set location [list [expr {$die_width - $width / 2}] $position]}
    North {set location [list $position [expr {$die_height - $height / 2}]]}
    South {set location [list $position [expr {$height / 2}]]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
  incr held_pins
}
close $pin_table
set signal_ports [llength [lmap bterm [$die getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
if {$held_pins != $signal_ports} {
  error "floorplan: $held_pins pins held from $PIN_TABLE, $signal_ports signal ports"
}
puts "floorplan: $held_pins pins held at the positions of $PIN_TABLE"

write_stage floorplan
