# A layout stage run with its timing repairs traced, for the hold buffer record

set ::trace_prefix [file join $::env(HOLD_TRACE_DIR) $::env(HOLD_TRACE_STAGE)]
set ::trace_calls 0
rename repair_timing traced_repair_timing

proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# the pins that a hold cell feeds, through the hold cells behind it
proc served_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      if {[string match hold* [$load getName]]} {
        lappend pins {*}[served_pins $load]
      } else {
        lappend pins [$load getName]/[[$sink getMTerm] getName]
      }
    }
  }
  return [lsort -unique $pins]
}

proc end_report {file args} {
  report_checks {*}$args -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2 > $file
}

# Before each hold repair: hold at FF and setup at SS at every end, and the full paths of the ends
# under 20 ps of hold. After every repair: the new hold cells and the pins that they feed.
proc repair_timing {args} {
  set prefix "${::trace_prefix}_[incr ::trace_calls]"
  set before [hold_cells]
  if {"-hold" in $args} {
    end_report ${prefix}_hold_ends.rpt -path_delay min -corner fast
    end_report ${prefix}_setup_ends.rpt -path_delay max -corner slow
    report_checks -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 20 -digits 2 > ${prefix}_hold_paths.rpt
  }
  uplevel 1 [list traced_repair_timing {*}$args]

  set file [open ${prefix}_hold_cells.txt w]
  puts $file "# repair_timing $args"
  set block [ord::get_db_block]
  foreach name [dict keys [hold_cells]] {
    if {[dict exists $before $name]} continue
    set inst [$block findInst $name]
    puts $file "$name [[$inst getMaster] getName] [join [served_pins $inst] ,]"
  }
  close $file
  if {"-hold" in $args} {
    end_report ${prefix}_hold_ends_after.rpt -path_delay min -corner fast
  }
}

source $::env(HOLD_TRACE_SCRIPT)
