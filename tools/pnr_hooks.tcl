# Router hooks

# Mend what detailed routing left, and return the markers still open
proc route_mend {} {
  finish_route
}

# Have the estimates foretell extraction from a rules file in place of the
# wire values, also after the platform's script sets its own
proc estimate_rules {rules_file} {
  set_extraction_rules_file -flow $rules_file
}

# Keep one net on a range of layers
proc net_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Take wire values fitted to the extraction for some layers, with the rules
# file still in force for the rest
proc estimate_fitted {layer_values} {
  dict for {layer values} $layer_values {
    lassign $values capacitance resistance
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance -fitted
  }
}
