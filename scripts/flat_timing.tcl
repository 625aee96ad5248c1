# Flat timing across the levels at SS and FF, from each level's final netlist and parasitics

set build $::env(FLAT_BUILD)
set top $::env(FLAT_TOP)
set tile nneq_tile
# A speed grade's levels build in folders named LEVEL_SUFFIX and read constraints named so.
set suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]
set report [open $::env(FLAT_REPORT) w]

# A missing input or a section without a path fails the run.
proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# libraries: SS for setup, FF for hold
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow [need $lib]
}
foreach lib $::env(LIB_FILES_FAST) {
  read_liberty -corner fast [need $lib]
}

# netlists
read_verilog [need $build/$tile$suffix/final.v]
if {$top ne $tile} {
  read_verilog [need $build/$top$suffix/final.v]
}
link_design $top

# constraints, with port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [need sdc/${top}${suffix}_func.sdc]
set_propagated_clock [all_clocks]

# Parasitics. Every tile copy takes the tile's file under its own instance path. Alone, the tile
# is its own single copy, with an empty path.
if {$top eq $tile} {
  read_spef [need $build/$tile$suffix/final.spef]
  set copies [list ""]
} else {
  read_spef [need $build/$top$suffix/final.spef]
  set copies {}
  foreach cell [get_cells -filter "ref_name == $tile" *] {
    set name [get_full_name $cell]
    regexp {(\d+)$} $name -> index
    lappend copies [list $index $name]
  }
  if {![llength $copies]} {
    error "$top holds no instance of $tile"
  }
  set copies [lmap copy [lsort -integer -index 0 $copies] {lindex $copy 1}]
  foreach copy $copies {
    read_spef -path $copy [need $build/$tile$suffix/final.spef]
  }
}

# pins of a tile copy, or the tile's own ports when it stands alone
proc copy_pins {copy pattern} {
  if {$copy eq ""} {
    return [get_ports $pattern]
  }
  return [get_pins $copy/$pattern]
}

# Each section is one worst path at SS (setup) and one at FF (hold), with its slack kept for the
# summary.
set summary {}
proc section {name copy args} {
  foreach {corner delay check} {slow max setup fast min hold} {
    with_output_to_variable text [list report_checks -path_delay $delay -corner $corner \
      -fields {slew cap fanout} -digits 1 {*}$args]
    if {![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
      error "no $check path for section $name[expr {$copy eq {} ? {} : " into $copy"}]"
    }
    puts $::report "==== $name [expr {$copy eq {} ? {} : "$copy "}]$check at $corner\n$text"
    lappend ::summary [list $name [expr {$copy eq {} ? $::top : $copy}] $check $slack]
  }
}

set first [lindex $copies 0]
set last [lindex $copies end]
if {$top eq $tile} {
  # the tile's side of each path, from its port budgets
  foreach copy $copies {
    section dec_state $copy -from [get_ports dec_state*]
    section map_out $copy -to [get_ports map_out*]
    section pre_map $copy -from [get_ports pre_map*]
  }
  section word_wrap $last -from [get_ports win_data*]
} else {
  # decision-state loop: dec_last replicas through each tile's dec_state into its LLR registers
  set dec_last [get_cells u_decide.dec_last_*]
  set prefix [get_cells {u_decide.pre_map* u_decide.word_map*}]
  foreach copy $copies {
    section dec_state $copy -from $dec_last -through [copy_pins $copy dec_state*]
  }

  # Prefix network: each tile's map to the prefix and word map registers, and back to pre_map.
  # The first tile's pre_map is the identity map, a constant, so it has no path.
  foreach copy $copies {
    section map_out $copy -through [copy_pins $copy map_out*] -to $prefix
  }
  foreach copy [lrange $copies 1 end] {
    section pre_map $copy -from $prefix -through [copy_pins $copy pre_map*]
  }

  # word-wrap samples: the next word's first samples to the last tile, the last samples of the
  # held word to the history register beside the first tile, and on into that tile
  section word_wrap $last -from [get_cells u_align.port_data*] -through [copy_pins $last win_data*]
  section history "" -from [get_cells u_align.hold_data*] -to [get_cells u_align.history*]
  section word_wrap $first -from [get_cells u_align.history*] -through [copy_pins $first win_data*]
}

# summary, worst first within each check
set lines [list [format "%-10s %-12s %-6s %9s" section copy check slack_ps]]
foreach row [lsort -real -index 3 $summary] {
  lappend lines [format "%-10s %-12s %-6s %9.1f" {*}$row]
}
puts $report "==== summary\n[join $lines \n]"
close $report
puts [join $lines \n]
set failing [llength [lsearch -all -inline -index 3 -regexp $summary {^-}]]
puts "flat timing: [llength $summary] paths, $failing with negative slack"
