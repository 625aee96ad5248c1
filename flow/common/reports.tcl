# Reports of a layout stage, in REPORTS_DIR under the stage's name

proc write_reports {stage} {
  set prefix [file join $::env(REPORTS_DIR) $stage]

  # summary
  set summary [open ${prefix}_summary.rpt w]
  foreach command {report_wns report_tns {report_worst_slack -max} report_design_area} {
    with_output_to_variable text $command
    puts $summary [string trim $text]
  }
  close $summary
  set file [open ${prefix}_summary.rpt]
  puts [read $file]
  close $file

  # paths
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > ${prefix}_setup_paths.rpt
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > ${prefix}_setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  # Worst setup slack by register bus, with bit and copy indexes taken out of the names.
  set worst {}
  set worst_end {}
  set ends {}
  set file [open ${prefix}_setup_ends.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+) .*\s(-?[\d.]+)(?: \((?:VIOLATED|MET)\))?$} $line -> endpoint slack]} continue
    set group [regsub -all {\[\d+\]|\$_\w+|/\w+$} $endpoint ""]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
      dict set worst_end $group $endpoint
    }
    dict incr ends $group
  }
  close $file
  set groups [open ${prefix}_setup_groups.rpt w]
  puts $groups [format "%-60s %10s %8s" group worst_ps endpoints]
  set rows {}
  dict for {group slack} $worst {
    lappend rows [list $group $slack [dict get $ends $group]]
  }
  set rows [lsort -real -index 1 $rows]
  foreach row $rows {
    puts $groups [format "%-60s %10.1f %8d" {*}$row]
  }
  close $groups

  # the worst path into each of the eight worst groups
  set paths [open ${prefix}_setup_group_paths.rpt w]
  foreach row [lrange $rows 0 7] {
    set endpoint [dict get $worst_end [lindex $row 0]]
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {![llength $pins]} {
      set pins [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
    }
    with_output_to_variable text [list report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1]
    puts $paths $text
  }
  close $paths
}

# A route that the router left with violations stops the stage.
proc require_clean_route {drc_report} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "router violations: $violations"
  if {$violations > 0} {
    error "$violations router violations, see $drc_report"
  }
}
