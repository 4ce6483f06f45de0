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
filler_placement $FILL_CELLS
global_connect
check_supplies
check_antennas -report_file $BUILD_DIR/route/antenna.rpt

write_stage route 1
