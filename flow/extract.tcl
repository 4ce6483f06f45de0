# Parasitic extraction

source [file join [file dirname [info script]] settings.tcl]

# Take the routed DEF, the corner and the SPEF to write from the environment
foreach name {EXTRACT_DEF EXTRACT_CORNER EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(EXTRACT_CORNER)
set spef_file $::env(EXTRACT_SPEF)
if {![dict exists $EXTRACTION_CORNERS $corner]} {
  puts "extract: FAIL no rules for $corner, only for [dict keys $EXTRACTION_CORNERS]"
  exit 1
}
set rules_file $EXTRACTION_RULES_DIR/rules.openrcx.sky130A.[dict get $EXTRACTION_CORNERS $corner].calibre

# Read the layout from its DEF, since the router's database cannot be read
# here
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts sign-off's resistance, since the technology LEF gives via3
# and via4 a tenth of it or less
set tech [ord::get_db_tech]
dict for {layer ohms} $VIA_RESISTANCE {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the corner's rules and write the SPEF under a temporary name,
# so that a failed run leaves none
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file.partial
file rename -force $spef_file.partial $spef_file
puts "extract: $corner parasitics of $::env(EXTRACT_DEF) written to $spef_file"
