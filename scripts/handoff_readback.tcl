# Hand-off read-back at the chip top

source [file join [file dirname [info script]] .. flow settings.tcl]
set handoff $BUILD_DIR/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff $::env(HANDOFF_DIR)
}
set source_db $BUILD_DIR/final/$DESIGN_NAME.odb
if {[info exists ::env(HANDOFF_SOURCE)]} {
  set source_db $::env(HANDOFF_SOURCE)/$DESIGN_NAME.odb
}
set work $handoff/readback
if {[info exists ::env(READBACK_DIR)]} {
  set work $::env(READBACK_DIR)
}
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set view ${mode}_$corner
set library ${DESIGN_NAME}_$view
set lef $handoff/$DESIGN_NAME.lef
if {[info exists ::env(READBACK_LEF)]} {
  set lef $::env(READBACK_LEF)
}
set ports_sdc $work/ports_$view.sdc
set model_figures $work/model_$view.txt
file mkdir $work

# Port arcs of the view and the routed block may differ by this much (ns),
# which covers the view's interpolation between its load points
set tolerance 0.020

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# Find the worst setup and hold slack of the paths through each port
proc port_slacks {} {
  set figures {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    foreach side {max min} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 10 -sort_by_slack]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 10 -sort_by_slack]
      }
      if {[llength $ends]} {
        dict set figures $name $side [lindex $ends 0]
      }
    }
  }
  return $figures
}

if {$::env(READBACK_STEP) eq "top"} {
  read_lef $TECH_LEF
  read_lef $lef
  read_liberty $handoff/$library.lib
  set master [[ord::get_db] findMaster $DESIGN_NAME]
  set cell [[sta::find_liberty $library] find_liberty_cell $DESIGN_NAME]

  # List the ports of the timing view by bus and compare them with the abstract
  set bits {}
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend names [$member bus_name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $iterator finish
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
    }
  }
  set abstract_names [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  set missing [lmap name $names { expr {$name in $abstract_names ? [continue] : $name} }]
  set extra [lmap name $abstract_names { expr {$name in $names ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    fail "the abstract and the $mode view at $corner differ, missing from the abstract {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  }
  puts "readback: abstract and $mode view at $corner agree, [llength $names] pins"
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set directions [regsub {\[\d+\]$} [$mterm getName] ""] [string tolower [$mterm getIoType]]
    }
  }

  # Write an empty top with every port of the block brought out
  set lines [list "module ${DESIGN_NAME}_top ([join [dict keys $directions] {, }]);"]
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend lines "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $directions] { format ".%s(%s)" $name $name }]
  lappend lines "  $DESIGN_NAME u_$DESIGN_NAME ([join $connections {, }]);" "endmodule"
  set channel [open $work/top_$view.v w]
  puts $channel [join $lines "\n"]
  close $channel
  read_verilog $work/top_$view.v
  link_design ${DESIGN_NAME}_top

  # Place the block inside a die with a margin for the top's wires
  set margin 60
  set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
  set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
  initialize_floorplan -site $PLACE_SITE -die_area "0 0 $width $height" \
    -core_area "10 10 [expr {$width - 10}] [expr {$height - 10}]"
  source $PLATFORM_DIR/make_tracks.tcl
  set block [ord::get_db_block]
  set inst [$block findInst u_$DESIGN_NAME]
  $inst setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
  $inst setPlacementStatus FIRM
  place_pins -hor_layers met3 -ver_layers met2

  # Find pin access and route the top on met1 to met5
  set_routing_layers -signal met1-met5
  pin_access
  global_route

  # Check that a route guide reaches every pin of the block on its layer
  set reached 0
  set unreached {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set layers [lmap shape [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] { [$shape getTechLayer] getName }]
    set found 0
    if {$net ne "NULL"} {
      foreach guide [$net getGuides] {
        set area [$guide getBox]
        if {[[$guide getLayer] getName] in $layers
            && [$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin]
            && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      incr reached
    } else {
      lappend unreached [[$iterm getMTerm] getName]
    }
  }
  if {[llength $unreached]} {
    fail "the top's route reaches no guide to [llength $unreached] pins, [lrange $unreached 0 9]"
  }
  puts "readback: the top's global route reaches all $reached signal pins of u_$DESIGN_NAME"

  # Constrain every port to the clock of its arcs in the view, with no
  # budget, so that each slack gives the arc itself. The mode's constant
  # pins and its cut paths from ports come from its interface constraints.
  set clocked {}
  set clocks {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {$role in {setup hold recovery removal} || $role eq "Reg Clk to Q"} {
      dict set clocked [[$arcs to] bus_name] [[$arcs from] name] 1
      dict set clocks [[$arcs from] name] 1
    }
  }
  set channel [open constraints/clocks.sdc]
  set clock_lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^set_driving_cell}]
  close $channel
  set channel [open constraints/macros.sdc]
  set derate_lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_timing_derate [^\[]*$}]
  close $channel
  set channel [open $handoff/${DESIGN_NAME}_$mode.sdc]
  set mode_lines [split [read $channel] "\n"]
  close $channel
  set case_lines [lsearch -all -inline -regexp $mode_lines {^set_case_analysis }]
  set false_lines [lsearch -all -inline -regexp $mode_lines {^set_false_path .*get_ports}]
  set lines [list "# Port arcs of the $mode view of $DESIGN_NAME at $corner, written by scripts/handoff_readback.tcl" \
    {*}$clock_lines {*}$case_lines {*}$derate_lines {*}$false_lines]

  # Time each port's paths to its own clock only
  lappend lines "set_clock_groups -asynchronous [join [lmap clock [dict keys $clocks] { format "-group %s" $clock }]]"
  dict for {name port_clocks} $clocked {
    set command [expr {[dict get $directions [regsub {\[\d+\]$} $name ""]] eq "input" ? "set_input_delay" : "set_output_delay"}]
    set add ""
    foreach clock [dict keys $port_clocks] {
      lappend lines "$command 0.0 -clock $clock $add\[get_ports {$name}\]"
      set add "-add_delay "
    }
  }
  set channel [open $ports_sdc w]
  puts $channel [join $lines "\n"]
  close $channel

  # Time the view and keep its figures
  read_sdc $ports_sdc
  set_propagated_clock [all_clocks]
  set channel [open $model_figures w]
  dict for {name sides} [port_slacks] {
    dict for {side end} $sides {
      puts $channel "$name $side [format %.4f [get_property $end slack]]"
    }
  }
  close $channel
  puts "readback: timed [dict size $clocked] ports of the $mode view at $corner at the top"
}

if {$::env(READBACK_STEP) eq "routed"} {
  read_liberty $PDK_DIR/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lrange $LIB_FILES 1 end] {
    read_liberty $lib
  }
  read_db $source_db

  # Time the routed block with the same port constraints and the SRAM
  # derates, and read the parasitics after the loads
  set ::clock_tree_built 1
  read_sdc $ports_sdc
  read_sdc constraints/macros.sdc
  set_propagated_clock [all_clocks]
  read_spef $handoff/${DESIGN_NAME}_$corner.spef

  # Compare each port's figures, and mark those whose worst path passes an
  # SRAM, whose view is typical only
  set model {}
  set channel [open $model_figures]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set model [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $channel
  set routed [port_slacks]
  set report [open $work/compare_$view.txt w]
  puts $report [format "%-18s %-5s %9s %9s %7s  %s" port check view routed diff note]
  set worst 0.0
  set failed {}
  set estimates 0
  foreach name [lsort -unique [concat [dict keys $model] [dict keys $routed]]] {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set view [expr {[dict exists $model $name $side] ? [dict get $model $name $side] : "-"}]
      set timed "-"
      set note ""
      if {[dict exists $routed $name $side]} {
        set end [dict get $routed $name $side]
        set timed [format %.4f [get_property $end slack]]
        foreach point [get_property $end points] {
          if {[string match "sky130_sram_*" [get_property [get_property [get_property $point pin] instance] ref_name]]} {
            set note estimate
          }
        }
      }
      if {$view eq "-" && $timed eq "-"} {
        continue
      }
      if {$view eq "-" || $timed eq "-"} {
        lappend failed "$name $check"
        puts $report [format "%-18s %-5s %9s %9s %7s  %s" $name $check $view $timed - "FAIL missing"]
        continue
      }
      set diff [expr {$view - $timed}]
      set worst [expr {max($worst, abs($diff))}]
      if {abs($diff) > $tolerance} {
        lappend failed "$name $check"
        set note [string trim "$note FAIL"]
      }
      if {[string match "estimate*" $note]} {
        incr estimates
      }
      puts $report [format "%-18s %-5s %9.3f %9.3f %7.3f  %s" $name $check $view $timed $diff $note]
    }
  }
  close $report
  puts "readback: $mode view at $corner against the routed block, [llength [dict keys $routed]] ports,\
    largest difference [format %.3f $worst] ns, $estimates figures through an SRAM"
  if {[llength $failed]} {
    fail "[llength $failed] port figures differ by more than $tolerance ns or are missing, [lrange $failed 0 5]"
  }
}
