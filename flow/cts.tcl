# Clock trees

set FLOW_CORNERS 1
source [file join [file dirname [info script]] setup.tcl]
read_stage place

set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $MACRO_PLACE_HALO 0]]

# Buffer the clock ports ahead of the controllers, whose own flops would
# otherwise hang on the bare port net; tck feeds all three root muxes, and
# hclk gets the same buffer so that its root sees what tck sees
foreach port {clk_smp clk_core hclk tck} {
  insert_buffer -net $port -buffer_cell $CLOCK_PORT_BUFFER \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# Give the clock controllers' gates and muxes the drive for a trunk
foreach {pattern size} $CLOCK_ROOT_CELLS {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [regsub {_\d+$} [$master getName] _$size]]
    }
  }
}

# Give the tck branch into the smp and core muxes a buffer that stands for
# the functional clock gate, so that shift and capture see the same delay
# as func from the clock pin to each root
set tck_buffer [[lindex [[$block findNet tck] getITerms] 0] getInst]
set tck_net [[$tck_buffer findITerm X] getNet]
set tck_loads {}
foreach iterm [$tck_net getITerms] {
  if {[string match u_occ_* [[$iterm getInst] getName]]} {
    lappend tck_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
insert_buffer -buffer_cell $TCK_MATCH_CELL -load_pins [get_pins $tck_loads] \
  -buffer_name tck_gate_match -net_name tck_gated

# Stand an inverter at each root mux to drive the first nodes of its tree.
# A mux2_8 drove them with 0.58 ns and 0.47 ns of slew, and with the
# inverter the latest pin came 0.2 ns earlier on the routed extraction. The
# tree then starts inverted, and its leaves restore the polarity.
set root_muxes {}
dict for {domain pin_name} $CLOCK_ROOT_PINS {
  lassign [split $pin_name /] inst_name term_name
  set mux [$block findInst $inst_name]
  set root_net [[$mux findITerm $term_name] getNet]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $ROOT_INVERTER] clock_root_$domain]
  $inverter setLocation {*}[$mux getLocation]
  $inverter setPlacementStatus PLACED
  set mux_net [odb::dbNet_create $block clock_root_${domain}_in]
  $mux_net setSigType CLOCK
  [$mux findITerm $term_name] disconnect
  [$mux findITerm $term_name] connect $mux_net
  [$inverter findITerm A] connect $mux_net
  [$inverter findITerm Y] connect $root_net
  dict set CLOCK_ROOT_PINS $domain clock_root_$domain/Y
  lappend root_muxes $inst_name
}

source [file join [file dirname [info script]] clock_tree.tcl]
detailed_placement
set_dont_touch [get_cells $tree_cells]

# Hold the clock gates as the tree placed and sized them
set gate_names {}
foreach inst [$block getInsts] {
  if {[regexp $CLOCK_GATE_MASTER [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
    lappend gate_names [$inst getName]
  }
}
set_dont_touch [get_cells $gate_names]

# Keep the trunk and branch nets on met3 and met4 at double spacing. Their
# drivers' resistance outweighs the wire's, so the width stays single and
# the spacing takes off the coupling.
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
foreach inst_name $tree_cells {
  if {![string match clock_leaf_* $inst_name]} {
    set net [[[$block findInst $inst_name] findITerm A] getNet]
    lappend trunk_nets [$net getName]
  }
}
foreach net_name [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $net_name
  net_layers $net_name met3-met4
}


# Pad on clock wires priced at the values fitted to sign-off's extraction
set_propagated_clock [all_clocks]
estimate_fitted $ESTIMATE_LAYER_RC
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_pad.tcl]

# Bring the early branches to their domain's target by delay cells ahead of
# their drivers, measured on every sink, so that the skew is the margin plus
# the spread inside a branch. tck clocks all three domains in shift, where
# the port budgets count from one mean over the registers of every chain,
# so every domain is raised to the latest of all.
for {set round 1} {$round <= $PAD_ROUNDS} {incr round} {
  set spreads [measure_branches]
  set targets [domain_targets $spreads]
  set padded 0
  dict for {branch spread} $spreads {
    set room [pad_room $spread [dict get $targets [dict get $branch_domains $branch]] $PAD_BELOW_LATEST $PAD_ROOM_MARGIN]
    foreach {least cell} $PAD_CELLS {
      if {$room > $least} {
        set branch_inst [$block findInst $branch]
        set pin [clock_input_pin $branch_inst]
        unset_dont_touch [get_cells $branch]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/$pin] \
          -buffer_name ${branch}_pad -net_name ${branch}_pad_in
        set_dont_touch [get_cells $branch]

        # Stand the delay cell at its branch driver, so that it drives no wire
        set pad [[[[$branch_inst findITerm $pin] getNet] getFirstOutput] getInst]
        $pad setLocation {*}[$branch_inst getLocation]
        $pad setPlacementStatus PLACED
        incr padded
        break
      }
    }
  }
  puts [format "cts: round %d latest %.3f ns, padded %d branches" $round \
    [tcl::mathfunc::max {*}[dict values $targets]] $padded]
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}

set_dont_touch [get_cells -quiet clock_branch_*_pad*]
set_dont_touch [get_cells -quiet *_pad]

# Keep the repairs off the tree's nets, which are sized by their drivers
foreach inst [$block getInsts] {
  if {[regexp {^(clock_|tck_gate_match)} [$inst getName]] || [$inst getName] in $root_muxes
      || [regexp $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
detailed_placement

# Time the ports against the built tree, in every mode
set ::clock_tree_built 1
read_all_modes

# Repair setup at the slow corner and hold at the fast one, in every mode,
# then legalize
estimate_parasitics -placement
repair_design -max_wire_length $MAX_WIRE_LENGTH {*}$DESIGN_REPAIR_MARGINS
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $BUILD_DIR/cts/timing.rpt
report_clock_skew -digits 3 > $BUILD_DIR/cts/skew.rpt
report_clock_skew -hold -digits 3 >> $BUILD_DIR/cts/skew.rpt
report_worst_slack -min -digits 3 > $BUILD_DIR/cts/hold.rpt
report_tns -min -digits 3 >> $BUILD_DIR/cts/hold.rpt

write_stage cts 1
