# Decision-state loop from the dec_last copies through the spine into every tile, at the corners
# of LOOP_CORNERS (one, or several in one session for comparison)

set build $::env(LOOP_BUILD)
set corners $::env(LOOP_CORNERS)
set top nneq
set tile nneq_tile
# A speed grade's levels build in folders named LEVEL_SUFFIX and read constraints named so.
set suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# libraries of each corner, from LIB_FILES_SS, LIB_FILES_FF or LIB_FILES_TT
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
foreach corner $corners {
  set variable LIB_FILES_[string toupper $corner]
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
  foreach lib $::env($variable) {
    if {$several} {
      read_liberty -corner $corner [need $lib]
    } else {
      read_liberty [need $lib]
    }
  }
}

# netlists
read_verilog [need $build/$tile$suffix/final.v]
read_verilog [need $build/$top$suffix/final.v]
link_design $top

# functional constraints after the clock tree
set ::clock_tree_built 1
read_sdc [need sdc/${top}${suffix}_func.sdc]
set_propagated_clock [all_clocks]

# parasitics of the top, and of the tile under each copy's path
read_spef [need $build/$top$suffix/final.spef]
set copies {}
foreach cell [get_cells -filter "ref_name == $tile" *] {
  set name [get_full_name $cell]
  regexp {(\d+)$} $name -> index
  lappend copies [list $index $name]
}
if {[llength $copies] != 12} {
  error "$top holds [llength $copies] instances of $tile, not 12"
}
set copies [lmap copy [lsort -integer -index 0 $copies] {lindex $copy 1}]
foreach copy $copies {
  read_spef -path $copy [need $build/$tile$suffix/final.spef]
}

# worst setup and hold path of each copy at each corner
set dec_last [get_cells u_decide.dec_last_*]
set report [open $::env(LOOP_REPORT) w]
foreach corner $corners {
  set corner_args [expr {$several ? [list -corner $corner] : {}}]
  foreach copy $copies {
    foreach {check delay} {setup max hold min} {
      set through [get_pins $copy/dec_state*]
      set ends [find_timing_paths -path_delay $delay -from $dec_last -through $through {*}$corner_args]
      if {![llength $ends]} {
        error "no $check path into $copy at $corner"
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      with_output_to_variable text [list report_checks -path_delay $delay -from $dec_last -through $through \
        {*}$corner_args -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1]
      puts $report [format "==== %s %s %s %.2f" $copy $corner $check $slack]
      puts $report $text
    }
  }
}
close $report
puts "decision loop: [llength $copies] tiles at $corners"
