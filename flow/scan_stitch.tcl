# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Remove a cell that drives a constant, and its tie once nothing else uses it
proc remove_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set left [$net getITerms]
    if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
      set source [[lindex $left 0] getInst]
      odb::dbNet_destroy $net
      set used 0
      foreach iterm [$source getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $source
      }
    }
  }
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops into clock domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan_stitch: no clock root found for [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# Keep each synchronizer's first stage next to the stage that it feeds, so
# that no chain ends on it and its output feeds the next stage alone
set units {}
dict for {domain members} $flops {
  set followers {}
  foreach inst $members {
    if {![regexp $SCAN_FIRST_STAGE_PATTERN [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && $load in $members} {
        dict set followers $inst $load
      }
    }
  }
  set taken [dict values $followers]
  set list {}
  foreach inst $members {
    if {$inst in $taken} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $followers $inst]} {
      lappend unit [dict get $followers $inst]
    }
    lappend list [list {*}[flop_location $inst] $unit]
  }
  dict set units $domain $list
}

# Share the chains among the domains by their number of flops
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set chains {}
set left $SCAN_CHAIN_COUNT
set domains [lsort [dict keys $flops]]
foreach domain $domains {
  dict set chains $domain 1
  incr left -1
}
while {$left > 0} {
  set best ""
  set best_load 0
  foreach domain $domains {
    set load [expr {double([llength [dict get $flops $domain]]) / [dict get $chains $domain]}]
    if {$load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr chains $best
  incr left -1
}

# Cut each domain into strips by x, one a chain, and run each strip in
# bands that turn at every end
set band [ord::microns_to_dbu $SCAN_BAND_HEIGHT]
set column_middles {}
foreach pattern [list {^g_phase\\?\[(\d+)\\?\]} {^g_map\\?\[(\d+)\\?\]}] {
  set box [[dict get [find_macros $pattern] 0] getBBox]
  lappend column_middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ordered {}
foreach domain $domains {
  set list [lsort -integer -index 0 [dict get $units $domain]]
  set count [dict get $chains $domain]
  set size [expr {int(ceil(double([llength $list]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $list [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]

    # Split the strip at the middle of each macro column between its flops.
    # Banded across a column, the chain crossed it at every turn, and the
    # hops filled the narrow gaps between the stacked macros.
    set parts {}
    foreach member $members {
      set side 0
      foreach split_x $column_middles {
        if {[lindex $member 0] > $split_x} {
          incr side
        }
      }
      dict lappend parts $side $member
    }
    set clusters [lmap side [lsort -integer [dict keys $parts]] {dict get $parts $side}]

    # Run each part in bands, every second part from the top down, so that
    # each part starts near where the last one ended
    set chain {}
    set flip 0
    set downward 0
    foreach cluster $clusters {
      set rows {}
      foreach member $cluster {
        dict lappend rows [expr {[lindex $member 1] / $band}] $member
      }
      set row_order [lsort -integer [dict keys $rows]]
      if {$downward} {
        set row_order [lreverse $row_order]
      }
      set downward [expr {!$downward}]
      foreach row $row_order {
        set row_members [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} {
          set row_members [lreverse $row_members]
        }
        set flip [expr {!$flip}]
        foreach member $row_members {
          lappend chain {*}[lindex $member 2]
        }
      }
    }
    lappend ordered [list $domain $chain]
  }
}

# Wire each chain from its scan input to a gated scan output
set gate_master [$db findMaster $SCAN_OUT_GATE]
set index 0
file mkdir $BUILD_DIR/place
set report [open $BUILD_DIR/place/scan_chains.rpt w]
foreach entry $ordered {
  lassign $entry domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    $scan_data disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # Replace the tie of the scan output by a gate that scan_en opens
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_driver [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $net
  [$gate findITerm X] connect $out_net
  # Put the gate at its pin, so that the output's long wire is the flop's
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax], [$pin_box xMin]))}]
  set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax], [$pin_box yMin]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $index domain $domain flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $report
global_connect
puts "scan_stitch: $index chains stitched"
