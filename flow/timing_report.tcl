# Timing report

proc path_slack {paths} {
  if {![llength $paths]} {
    return "none"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# Report the worst setup path of each group, then the paths that the
# architecture names, each by its registers
proc write_timing_report {file} {
  set report [open $file w]
  puts $report "# Setup at the slow corner, uncertainty and derates in"
  puts $report ""
  puts $report [format "%-28s %10s   %s" group slack_ns endpoint]
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    puts $report [format "%-28s %10.3f   %s" [$path path_group] $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $report [format "%-28s %10.3f" "worst" $worst]
  puts $report [format "%-28s %10.3f" "total negative" [total_negative_slack -max]]
  puts $report ""

  puts $report [format "%-28s %10s   %s" path slack_ns registers]
  foreach {label from to} $::TIMING_NAMED_PATHS {
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {![llength $from_cells] || ![llength $to_cells]} {
      puts $report [format "%-28s %10s   %s to %s" $label "not found" $from $to]
      continue
    }
    set paths [find_timing_paths -path_delay max -from $from_cells -to $to_cells]
    puts $report [format "%-28s %10s   %s to %s" $label [path_slack $paths] $from $to]
  }
  close $report

  # Give the worst path of each group in full, and what the constraints leave open
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $file.paths
  check_setup -verbose > $file.setup
}
