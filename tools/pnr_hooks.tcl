# Router hooks

# Mend what detailed routing left, and return the markers still open
proc route_mend {} {
  finish_route
}

# Repair setup, hold and limits on the routed wires, and route the edits
proc routed_repair {setup_margin hold_margin design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args {-for_timing} -design_args $design_args
}

# Keep one net on a range of layers
proc net_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}
