# Layout picture

source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros, and the wires once the design is routed
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  save_image -width $width $::env(IMAGE_FILE)
} else {
  save_image -width $width -display_option {Layers/* false} -display_option {Instances/* true} \
    $::env(IMAGE_FILE)
}
