# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_db $BUILD_DIR/grid/$DESIGN_NAME.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every functional flop for its mux-D twin, but the clock controllers'
# own flops, whose clocks the scan shift runs through. Until the chains are
# stitched, each flop shifts its own output back in.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__df(rtp|stp|xtp)_(\d)$} $master_name -> kind size]} {
    continue
  }
  if {[regexp $SCAN_SKIP_PATTERN $name]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__sdf${kind}_$size]

  # Note the nets of the old flop, then put the twin in its place
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_loop"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

global_connect
check_supplies
write_stage scan
