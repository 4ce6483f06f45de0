# Mapping of a patch onto the spare cell types

lassign $argv out_file liberty_file rtl_file dont_use_file
read_liberty $liberty_file

# Allow only the types that the spare groups hold
set handle [open $dont_use_file]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use $dont_use

read_rtl -top eco_patch $rtl_file
synthesize
report_cell_usage
write_netlist $out_file
