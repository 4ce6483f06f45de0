# Clock trees

set block [ord::get_db_block]
set trunk_span [ord::microns_to_dbu $TRUNK_SPAN]
set spine_reach [ord::microns_to_dbu $SPINE_REACH]
set lane_reach [ord::microns_to_dbu $LANE_REACH]
set path_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $TRUNK_PATH_Y]}]

# Find the channel centres, where the teeth run north
set basis [find_macros {^g_basis\\?\[(\d+)\\?\]}]
set phase [find_macros {^g_phase\\?\[(\d+)\\?\]}]
set map [find_macros {^g_map\\?\[(\d+)\\?\]}]
set channels [list \
  [expr {([[[dict get $basis 0] getBBox] xMax] + [[[dict get $phase 0] getBBox] xMin]) / 2}] \
  [expr {([[[dict get $phase 0] getBBox] xMax] + [[[dict get $map 0] getBBox] xMin]) / 2}]]

# Find the gaps above each macro, to the next macro or the core's top, as
# {y x_min x_max}
set gaps {}
set macros [concat [dict values $basis] [dict values $phase] [dict values $map]]
foreach macro $macros {
  set box [$macro getBBox]
  set above [[$block getCoreArea] yMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      set above [expr {min($above, [$other_box yMin])}]
    }
  }
  lappend gaps [list [expr {([$box yMax] + $above) / 2}] [$box xMin] [$box xMax]]
}

proc nearest {value choices} {
  set best [lindex $choices 0]
  foreach choice $choices {
    if {abs($choice - $value) < abs($best - $value)} {
      set best $choice
    }
  }
  return $best
}

# The channels on either side of x, as the key of the column between them
proc columns_at {x choices} {
  set left ""
  set right ""
  foreach choice $choices {
    if {$choice <= $x && ($left eq "" || $choice > $left)} {
      set left $choice
    }
    if {$choice >= $x && ($right eq "" || $choice < $right)} {
      set right $choice
    }
  }
  list $left $right
}

# Heights of the gaps over the macros that span x. A point beyond the last
# column's edge, between a macro and the core's edge, takes the gaps of the
# nearest column.
proc gaps_at {x} {
  set distance ""
  foreach gap $::gaps {
    lassign $gap gap_y x0 x1
    set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
    }
  }
  lmap gap $::gaps {
    lassign $gap gap_y x0 x1
    expr {($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)) == $distance ? $gap_y : [continue]}
  }
}

# Location of a sink: a macro's pin shape, or a cell's centre
proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split points {x y item} across their longer side into groups of at most
# count points and a half-perimeter of at most reach. Each cut falls where
# it leaves whole groups on both sides, so that the groups come out full.
proc split_groups {points count reach} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $points]
  if {$size <= 1 || ($size <= $count && $width + $height <= $reach)} {
    return [list $points]
  }
  set groups [expr {max(2, int(ceil(double($size) / $count)))}]
  set cut [expr {int(round(double($size) * ($groups / 2) / $groups))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $count $reach] \
    [split_groups [lrange $sorted $cut end] $count $reach]
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Add a driver at a point on an input net, and return its output net
proc add_driver {master_name name x y net} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  foreach pin {X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      [$inst findITerm $pin] connect $out
    }
  }
  lappend ::tree_cells $name
  return $out
}

proc inverting {master_name} {
  regexp {__clkinv_} $master_name
}

# Point at a distance along a run of corners
proc run_point {corners distance} {
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      return [list [expr {$x0 + ($x1 > $x0 ? $distance : ($x1 < $x0 ? -$distance : 0))}] \
        [expr {$y0 + ($y1 > $y0 ? $distance : ($y1 < $y0 ? -$distance : 0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  lrange $corners end-1 end
}

proc run_length {corners} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 ne ""} {
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return $length
}

# Cut a run at the given distances, and again wherever a piece is longer
# than the trunk span, with a node at each cut. Each node drives only the
# next span, whose far end holds the next node and whatever starts along
# it. Returns the spans as {from to net parity}, measured along the run.
proc add_run {prefix corners net parity cuts} {
  set length [run_length $corners]
  set ends {}
  set from 0
  foreach cut [lsort -integer -unique [concat [lmap cut $cuts {expr {$cut > 0 && $cut < $length ? $cut : [continue]}}] $length]] {
    set count [expr {max(1, int(ceil(double($cut - $from) / $::trunk_span)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend ends [expr {$from + ($cut - $from) * $index / $count}]
    }
    set from $cut
  }
  set spans {}
  set from 0
  set index 0
  foreach to $ends {
    lappend spans [list $from $to $net $parity]
    if {$to < $length} {
      lassign [run_point $corners $to] x y
      set net [add_driver $::TRUNK_CELL ${prefix}_[incr index] $x $y $net]
      set parity [expr {$parity ^ [inverting $::TRUNK_CELL]}]
    }
    set from $to
  }
  return $spans
}

# The span of a run that covers a distance along it, past the root span
proc span_at {spans distance} {
  foreach run_span [lrange $spans 1 end] {
    if {$distance <= [lindex $run_span 1]} {
      return $run_span
    }
  }
  lindex $spans end
}

# Move a point out of the macros' keep-outs, to the nearest point that
# lies outside all of them
proc in_keepout {x y halo} {
  foreach macro $::macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
        && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return $box
    }
  }
  return ""
}

proc outside_keepouts {x y {halo ""}} {
  if {$halo eq ""} {
    set halo $::halo
  }
  set margin [ord::microns_to_dbu 2]
  set box [in_keepout $x $y $halo]
  set best [list $x $y]
  set best_distance ""
  for {set pass 0} {$box ne "" && $pass < 4} {incr pass} {
    set choices [list \
      [list [expr {[$box xMin] - $halo - $margin}] $y] [list [expr {[$box xMax] + $halo + $margin}] $y] \
      [list $x [expr {[$box yMin] - $halo - $margin}]] [list $x [expr {[$box yMax] + $halo + $margin}]]]
    set box ""
    foreach choice $choices {
      set distance [expr {abs([lindex $choice 0] - $x) + abs([lindex $choice 1] - $y)}]
      if {$best_distance ne "" && $distance >= $best_distance} {
        continue
      }
      set other [in_keepout {*}$choice $halo]
      if {$other eq ""} {
        set best $choice
        set best_distance $distance
      } elseif {$box eq ""} {
        set box $other
      }
    }
    if {$best_distance ne ""} {
      break
    }
  }
  return $best
}

# Split a clock gate's sinks into clusters and give each cluster a copy of
# the gate at its centre, which drives the cluster as a leaf driver would.
# A gate is about 0.2 ns slower than a leaf buffer with the same load, so
# its clusters are smaller than a leaf's. Returns the copies as leaf points {x y {GATE gate sinks}}, their
# clock inputs left for a branch.
proc place_gate {gate} {
  set master [[ord::get_db] findMaster $::GATE_CELL]
  $gate swapMaster $master
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [sink_location $iterm] [list $iterm]]
    }
  }
  set points {}
  set copy 0
  if {![llength $sinks]} {
    return $points
  }
  foreach leaf [split_groups $sinks $::GATE_SINKS [ord::microns_to_dbu $::GATE_REACH]] {
    if {$copy == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $::block $master [$gate getName]_part$copy]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set out [odb::dbNet_create $::block [$gate getName]_part${copy}_out]
      $out setSigType CLOCK
      [$inst findITerm GCLK] connect $out
      foreach member $leaf {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $out
      }
    }
    # Stand each copy out of the macros' keep-outs, whose rows the gaps'
    # buses need
    lassign [outside_keepouts {*}[centre_of $leaf]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend points [list $x $y [list GATE $inst [llength $leaf]]]
    incr copy
  }
  return $points
}

# Build each domain's tree. Sinks form leaf clusters, each under one
# driver. Leaf drivers form branches, each under one driver that stands on
# the trunk. The trunk is a spine east along the south edge and teeth north
# up the channels.
set tree_cells {}
set trunk_nets {}
set branch_drivers {}
set branch_domains {}
file mkdir $BUILD_DIR/cts
set report [open $BUILD_DIR/cts/tree.rpt w]
dict for {domain pin_name} $CLOCK_ROOT_PINS {
  lassign [split $pin_name /] inst_name term_name
  set root_inst [$block findInst $inst_name]
  set root_net [[$root_inst findITerm $term_name] getNet]
  set root_x [lindex [sink_location [$root_inst findITerm $term_name]] 0]
  set root_parity [inverting [[$root_inst getMaster] getName]]

  # Cluster the sinks into leaves and the leaves into branches
  set sinks {}
  set gate_points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
      $iterm disconnect
      lappend gate_points {*}[place_gate $inst]
    } else {
      lappend sinks [concat [sink_location $iterm] [list $iterm]]
    }
  }
  set leaves [split_groups $sinks $LEAF_SINKS [ord::microns_to_dbu $LEAF_REACH]]
  set leaf_points [lmap leaf $leaves {concat [centre_of $leaf] [list $leaf]}]
  set branches [split_groups $leaf_points $BRANCH_LEAVES [ord::microns_to_dbu $BRANCH_REACH]]

  # Gate copies form branches of their own, smaller than a leaf branch, so
  # that the branch's shorter delay makes up for the gate's longer one
  if {[llength $gate_points]} {
    lappend branches {*}[split_groups $gate_points $GATE_BRANCH_GATES [ord::microns_to_dbu $GATE_BRANCH_REACH]]
  }

  # Pick the trunk point of each branch: the spine for branches near the
  # south edge, the tooth of the nearest channel for branches in it, else a
  # lane from that channel along the nearest gap between macros
  set spine_end $root_x
  set tooth_tops {}
  set lane_ends {}
  set attachments {}

  # Give each gap one lane, from the channel that most of the gap's sinks
  # lie nearest to. A second lane into the same gap from the other channel
  # loaded that channel's feeders: in release 1.6's first layout two lanes
  # from channel B into the phase gaps put 0.525 pF on a clk_core feeder
  # and made the latest sinks 3.548 ns.
  set gap_votes {}
  foreach branch $branches {
    lassign [centre_of $branch] x y
    set tooth [nearest $x $channels]
    if {$y - $path_y > $spine_reach && abs($x - $tooth) > $lane_reach} {
      set gap [list [nearest $y [gaps_at $x]] {*}[columns_at $x $channels]]
      set weight 0
      foreach point $branch {
        incr weight [expr {[llength $point] > 2 ? [llength [lindex $point 2]] : 1}]
      }
      dict set gap_votes $gap $tooth [expr {$weight + ([dict exists $gap_votes $gap $tooth] ? [dict get $gap_votes $gap $tooth] : 0)}]
    }
  }

  foreach branch $branches {
    lassign [centre_of $branch] x y
    set tooth [nearest $x $channels]
    if {$y - $path_y > $spine_reach && abs($x - $tooth) > $lane_reach} {
      set votes [dict get $gap_votes [list [nearest $y [gaps_at $x]] {*}[columns_at $x $channels]]]
      dict for {choice count} $votes {
        if {$count > [dict get $votes $tooth]} {
          set tooth $choice
        }
      }
    }
    if {$y - $path_y <= $spine_reach} {
      set spine_end [expr {max($spine_end, $x)}]
      lappend attachments [list spine $x $path_y]
    } elseif {abs($x - $tooth) <= $lane_reach} {
      set spine_end [expr {max($spine_end, $tooth)}]
      dict set tooth_tops $tooth [expr {max($y, [expr {[dict exists $tooth_tops $tooth] ? [dict get $tooth_tops $tooth] : 0}])}]
      lappend attachments [list $tooth $tooth $y]
    } else {
      set gap_y [nearest $y [gaps_at $x]]
      set lane [list $tooth $gap_y [expr {$x > $tooth ? 1 : -1}]]
      set spine_end [expr {max($spine_end, $tooth)}]
      set reach [expr {abs($x - $tooth)}]
      dict set lane_ends $lane [expr {max($reach, [expr {[dict exists $lane_ends $lane] ? [dict get $lane_ends $lane] : 0}])}]
      if {![dict exists $tooth_tops $tooth]} {
        dict set tooth_tops $tooth $path_y
      }
      lappend attachments [list $lane $x $gap_y]
    }
  }

  # Share the branches of each tooth among segments, each with its own node
  # at the channel, so that no span carries more than a segment's branches
  dict for {tooth top} $tooth_tops {
    set members {}
    foreach attachment $attachments index [lsearch -all -exact -index 0 $attachments $tooth] {
      if {$index ne ""} {
        lappend members [list $index [lindex $attachments $index 2]]
      }
    }
    set members [lsort -integer -index 1 $members]
    if {![llength $members]} {
      continue
    }
    set count [expr {max(1, int(ceil(double([llength $members]) / $SEGMENT_BRANCHES)))}]
    for {set segment 0} {$segment < $count} {incr segment} {
      set chunk [lrange $members [expr {[llength $members] * $segment / $count}] \
        [expr {[llength $members] * ($segment + 1) / $count - 1}]]
      set lane [list $tooth [lindex $chunk end 1] 0]
      dict set lane_ends $lane 0
      foreach member $chunk {
        lassign $member index y
        lset attachments $index [list $lane $tooth $y]
      }
    }
    dict set tooth_tops $tooth $path_y
  }

  # Start the spine at a node of its own one root span from the root mux.
  # Feeders run from the same point east along the spine to each channel,
  # each with a node of its own, and each feeds a few lanes and tooth
  # segments there. The root mux drives only these first nodes.
  set root_span [ord::microns_to_dbu $ROOT_SPAN]
  set runs [dict create spine [add_run clock_spine_$domain [list $root_x $path_y $spine_end $path_y] \
    $root_net $root_parity [list $root_span]]]
  set feeds {}
  foreach tooth [dict keys $tooth_tops] {
    set lanes {}
    foreach lane [dict keys $lane_ends] {
      if {[lindex $lane 0] == $tooth} {
        lappend lanes $lane
      }
    }
    # A lane that runs farther from the tooth's foot than LONE_LANE_RUN has
    # a feeder of its own. A feeder's 1.5 mm wire carries each lane node's
    # 41 fF input, and a shared feeder's slew at the far lane's node comes
    # on top of that lane's own long run.
    set groups {}
    set shared {}
    foreach lane $lanes {
      set run [expr {[lindex $lane 1] - $path_y + [dict get $lane_ends $lane]}]
      puts $report [format "%-5s lane   %-22s run %7.1f um" $domain "[expr {$tooth / 1000}] [expr {[lindex $lane 1] / 1000}] [lindex $lane 2]" [ord::dbu_to_microns $run]]
      if {$run > [ord::microns_to_dbu $LONE_LANE_RUN]} {
        lappend groups [list $lane]
      } else {
        lappend shared $lane
      }
    }
    # The tooth keeps as many feeders as its lanes need at FEED_LANES each,
    # a lone lane's among them, and the shared feeders take the other lanes,
    # the longest on the emptier feeder
    set count [expr {max(1, int(ceil(double([llength $lanes]) / $FEED_LANES)) - [llength $groups])}]
    set shared [lsort -decreasing -command [list apply {{ends path_y a b} {
      expr {([lindex $a 1] + [dict get $ends $a]) - ([lindex $b 1] + [dict get $ends $b])}
    }} $lane_ends $path_y] $shared]
    for {set feed 0} {$feed < $count} {incr feed} {
      lappend groups [lrange $shared [expr {[llength $shared] * $feed / $count}] [expr {[llength $shared] * ($feed + 1) / $count - 1}]]
    }
    set feed 0
    foreach group $groups {
      set spans [add_run clock_feed_${domain}_[expr {$tooth / 1000}]_$feed \
        [list $root_x $path_y $tooth $path_y] $root_net $root_parity [list $root_span]]
      foreach lane $group {
        dict set feeds $lane [lindex $spans end]
      }
      lappend trunk_nets {*}[lmap run_span $spans {[lindex $run_span 2] getName}]
      incr feed
    }
  }

  # Start each lane and tooth segment at a node of its own at the end of its
  # feeder, and run it up the channel and along its gap
  dict for {lane reach} $lane_ends {
    lassign $lane tooth gap_y direction
    set junction [expr {$tooth - $root_x}]
    lassign [dict get $feeds $lane] from to net parity
    set name clock_lane_${domain}_[expr {$tooth / 1000}]_[expr {$gap_y / 1000}]_[lindex {west north east} [expr {$direction + 1}]]
    set net [add_driver $TRUNK_CELL ${name}_0 $tooth $path_y $net]
    set parity [expr {$parity ^ [inverting $TRUNK_CELL]}]
    set spans [add_run $name [list $tooth $path_y $tooth $gap_y [expr {$tooth + $direction * $reach}] $gap_y] \
      $net $parity {}]
    dict set runs $lane [concat [list {}] [lmap run_span $spans {lreplace $run_span 0 1 \
      [expr {[lindex $run_span 0] + $junction}] [expr {[lindex $run_span 1] + $junction}]}]]
  }
  dict for {run spans} $runs {
    foreach run_span $spans {
      if {$run_span ne ""} {
        lappend trunk_nets [[lindex $run_span 2] getName]
      }
    }
  }

  # Hang each branch driver on the trunk and each leaf driver on its branch.
  # Leaf drivers invert where the branch driver leaves the clock inverted.
  set index 0
  foreach branch $branches attachment $attachments {
    lassign $attachment run x y
    set spans [dict get $runs $run]
    if {$run eq "spine"} {
      set distance [expr {$x - $root_x}]
    } elseif {[llength $run] == 1} {
      set distance [expr {$run - $root_x + $y - $path_y}]
    } elseif {[lindex $run 2] == 0} {
      set distance [expr {[lindex $run 0] - $root_x + $y - $path_y}]
    } else {
      set distance [expr {[lindex $run 0] - $root_x + [lindex $run 1] - $path_y + abs($x - [lindex $run 0])}]
    }
    lassign [span_at $spans $distance] from to net parity
    incr index

    # A branch that feeds clock gates gives them the clock in its true
    # sense. Where the trunk span carries it inverted, the branch driver is
    # an inverter small enough to load the span about as a buffer's input
    # does. An inverter ahead of a buffer took 0.53 ns there, and the gates
    # behind it were the latest sinks.
    set branch_master $BRANCH_CELL
    if {[lsearch -exact -index {2 0} $branch GATE] >= 0 && $parity ^ [inverting $BRANCH_CELL]} {
      set branch_master $GATE_BRANCH_INVERTER
    }
    set leaf_master [expr {$parity ^ [inverting $BRANCH_CELL] ? $LEAF_INVERTER : $LEAF_BUFFER}]
    set branch_net [add_driver $branch_master clock_branch_${domain}_$index $x $y $net]
    lappend branch_drivers clock_branch_${domain}_$index
    dict set branch_domains clock_branch_${domain}_$index $domain
    set sink_count 0
    set gate_count 0
    set leaf_index 0
    foreach leaf $branch {
      lassign $leaf leaf_x leaf_y members
      if {[lindex $members 0] eq "GATE"} {
        [[lindex $members 1] findITerm CLK] connect $branch_net
        incr sink_count [lindex $members 2]
        incr gate_count
        continue
      }
      set leaf_net [add_driver $leaf_master clock_leaf_${domain}_${index}_[incr leaf_index] $leaf_x $leaf_y $branch_net]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $leaf_net
        incr sink_count
      }
    }
    puts $report [format "%-5s branch %-22s on %-6s at %7.1f %7.1f leaves %3d gates %3d sinks %4d" $domain \
      clock_branch_${domain}_$index [expr {$run eq "spine" ? "spine" : ([llength $run] == 1 ? "tooth" : "lane")}] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $leaf_index $gate_count $sink_count]
  }
  puts $report [format "%-5s spine to %.1f um, %d teeth, %d lanes, %d branches, %d leaves, %d gates, %d sinks" $domain \
    [ord::dbu_to_microns $spine_end] [dict size $tooth_tops] [dict size $lane_ends] [llength $branches] \
    [llength $leaves] [llength $gate_points] [expr {[llength $sinks] + [tcl::mathfunc::int [::tcl::mathop::+ 0 {*}[lmap point $gate_points {lindex $point 2 2}]]]}]]
}
close $report
set trunk_nets [lsort -unique $trunk_nets]
global_connect
