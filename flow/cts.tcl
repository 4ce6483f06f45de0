# Clock trees

set FLOW_CORNERS 1
source [file join [file dirname [info script]] setup.tcl]
read_stage place

set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $MACRO_PLACE_HALO 0]]

# Buffer the clock ports ahead of the controllers, whose own flops would
# otherwise hang on the bare port net; tck feeds all three root muxes
foreach port {clk_smp clk_core tck} {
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

source [file join [file dirname [info script]] trunks.tcl]
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Give the trunk nets double width and spacing on met3 and met4. The tap
# nets become the roots of the trees, which take the builder's own rules.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
  set_net_routing -layers met3-met4 [get_nets $net_name]
}

# Build the leaves below each tap, macro clock pins included
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $taps -buf_list $CTS_BUFFERS -root_buf $TRUNK_BUFFER \
  -max_skew $CTS_MAX_SKEW {*}$CTS_ARGS

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the slow corner over a sample of the sinks below a tap
proc tap_arrival {tap_net} {
  set nets [list [[ord::get_db_block] findNet $tap_net]]
  set sinks {}
  while {[llength $nets] && [llength $sinks] < 16} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set sum 0.0
  set count 0
  foreach sink $sinks {
    with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $sink]}
    if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Even out the taps of each domain by delay cells ahead of the early ones
for {set round 1} {$round <= $TAP_PAD_ROUNDS} {incr round} {
  set arrivals {}
  foreach tap $taps {
    dict set arrivals $tap [tap_arrival $tap]
  }
  set padded 0
  foreach domain [lsort -unique [dict values $tap_domains]] {
    set latest 0.0
    dict for {tap domain_of_tap} $tap_domains {
      if {$domain_of_tap eq $domain} {
        set latest [expr {max($latest, [dict get $arrivals $tap])}]
      }
    }
    dict for {tap domain_of_tap} $tap_domains {
      if {$domain_of_tap ne $domain} {
        continue
      }
      set short [expr {$latest - [dict get $arrivals $tap]}]
      foreach {least cell} $TAP_PAD_CELLS {
        if {$short > $least} {
          set tap_cell [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
          unset_dont_touch [get_cells [$tap_cell getName]]
          insert_buffer -buffer_cell $cell -load_pins [get_pins [$tap_cell getName]/A] \
            -buffer_name ${tap}_pad -net_name ${tap}_pad_in
          set_dont_touch [get_cells [$tap_cell getName]]
          incr padded
          break
        }
      }
    }
  }
  puts "cts: round $round padded $padded taps"
  if {!$padded} {
    break
  }
  estimate_parasitics -placement
}
set_dont_touch [get_cells -quiet clock_tap_*_pad*]
detailed_placement

# Time the ports against the built tree, in every mode
set ::clock_tree_built 1
read_all_modes

# Repair setup at the slow corner and hold at the fast one, in every mode,
# then legalize
estimate_parasitics -placement
repair_design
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
