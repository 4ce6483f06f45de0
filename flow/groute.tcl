# Global route

source [file join [file dirname [info script]] setup.tcl]
read_stage place

# Leave room on the lower layers for pin access, as detailed routing needs
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $BUILD_DIR/groute/congestion.rpt

check_supplies
check_constrained

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $BUILD_DIR/groute/timing.rpt

write_stage groute
