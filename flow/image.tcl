# Layout picture

source [file join [file dirname [info script]] settings.tcl]

foreach lef [list $TECH_LEF $SC_LEF {*}$ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros without the wires and straps
save_image -width 1600 -display_option {Layers/* false} -display_option {Instances/* true} \
  $::env(IMAGE_FILE)
