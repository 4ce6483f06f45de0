# Routing

set FLOW_CORNERS 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage cts
set_propagated_clock [all_clocks]

# Route globally with room left on the lower layers for pin access, and
# stop before detailed routing on more overflow than it can clear
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $BUILD_DIR/route
set congestion_file $BUILD_DIR/route/congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file {*}$GLOBAL_ROUTE_ARGS
# The report also lists edges filled exactly to capacity, which are no
# overflow
set overflow 0
set full 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
    incr overflow [expr {max(0, $usage - $capacity)}]
    incr full
  }
  close $handle
}
if {$overflow > $GLOBAL_ROUTE_OVERFLOW_MAX} {
  error "route: $overflow tracks over capacity after global routing"
}
puts "route: $overflow tracks over capacity, $full gcell edges filled to capacity"

# Protect gates on long nets, SRAM inputs too, with diodes and bridges
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose

# Route in detail, then mend what is left
detailed_route -output_drc $BUILD_DIR/route/drc.rpt -verbose 1
set markers [route_mend]
puts "route: $markers markers left"

# Repair the antennas that the detailed wires still break, and route the
# repairs, a few rounds at most
for {set round 1} {$round <= $ANTENNA_ROUNDS} {incr round} {
  set antennas [check_antennas]
  puts "route: round $round, $antennas nets break an antenna rule"
  if {!$antennas} {
    break
  }
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  detailed_placement
  detailed_route -output_drc $BUILD_DIR/route/drc.rpt -verbose 1
  set markers [route_mend]
  puts "route: $markers markers left"
}

if {$markers} {
  error "route: $markers router markers left"
}

# Fill the rows and join the fill to the supplies
# Fill the tie rows that placement closed with blockages: the blockages
# go, and tap cells take every site but the one on each side of a tie,
# which the filler takes, so that the n-well runs whole and tied under the
# ties. Left empty, the row held n-well pieces closer than the spacing
# rule and untied. Placed after routing, as the fillers are: placed with
# the ties, they changed the legalizer's result and the route.
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set row_taps 0
foreach row [[ord::get_db_block] getRows] {
  if {![string match TIE_ROW_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] == [$box yMin] && [$bbox yMax] == [$box yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set ibox [$inst getBBox]
    if {[$inst isPlaced] && [$ibox yMin] == [$box yMin] && [$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin]} {
      if {[[$inst getMaster] getName] eq $TIE_CELL} {
        lappend spans [list [expr {[$ibox xMin] - $site}] [expr {[$ibox xMax] + $site}]]
      } else {
        lappend spans [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }
  for {set x [$box xMin]} {$x + [$tap_master getWidth] <= [$box xMax]} {incr x $site} {
    set free 1
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + [$tap_master getWidth] > $x0} {
        set free 0
        break
      }
    }
    if {$free} {
      set tap [odb::dbInst_create [ord::get_db_block] $tap_master TAP_TIE_FILL_$row_taps]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus FIRM
      lappend spans [list $x [expr {$x + [$tap_master getWidth]}]]
      incr row_taps
    }
  }
}
puts "route: $row_taps taps fill the tie rows"
filler_placement $FILL_CELLS
global_connect
check_supplies
check_antennas -report_file $BUILD_DIR/route/antenna.rpt

write_stage route 1
