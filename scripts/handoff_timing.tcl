# Port timing of the top at one corner, either flat (both levels' final netlists and parasitics) or
# through the handed-off timing model, for the ports of HANDOFF_PORTS

set build $::env(HANDOFF_BUILD)
set source $::env(HANDOFF_SOURCE)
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

# design
if {$source eq "flat"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty [need $lib]
  }
  read_verilog [need $build/$tile$suffix/final.v]
  read_verilog [need $build/$top$suffix/final.v]
  link_design $top
} elseif {$source eq "model"} {
  read_liberty [need $::env(HANDOFF_LIB)]
  read_verilog [need $::env(HANDOFF_WRAPPER)]
  link_design ${top}_model_check
} else {
  error "HANDOFF_SOURCE is flat or model, not $source"
}

# Clocks are defined at the pins and every port delay is 0, so that both sources are timed from
# the clock pin, the way the chip times the model.
set period [expr {[info exists ::env(HANDOFF_PERIOD)] ? $::env(HANDOFF_PERIOD) : 677.6}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]
set_clock_groups -asynchronous -group clk -group fab_clk
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# OCV as in the functional constraints. The model's delay arcs are nominal and take the derate
# like any cell's, while its setup and hold arcs already hold the derated paths inside.
# HANDOFF_MODEL_DERATE=0 leaves it off the model, to show what it is worth there.
set model_derate 1
if {[info exists ::env(HANDOFF_MODEL_DERATE)]} {
  set model_derate $::env(HANDOFF_MODEL_DERATE)
}
if {$model_derate ni {0 1}} {
  error "HANDOFF_MODEL_DERATE is 0 or 1, not $model_derate"
}
if {$source eq "flat" || $model_derate} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
} else {
  puts "handoff timing: model without derate"
}

# the flat design's own settings and parasitics
if {$source eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_case_analysis 0 [get_ports scan_en]
  read_spef [need $build/$top$suffix/final.spef]
  foreach cell [get_cells -filter "ref_name == $tile" *] {
    read_spef -path [get_full_name $cell] [need $build/$tile$suffix/final.spef]
  }
}

# ports, each with the clock of its delay
set ports {}
foreach {port clock} $::env(HANDOFF_PORTS) {
  set object [get_ports $port]
  if {![llength $object]} {
    error "no port $port"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    lappend ports [list $port -from]
  } else {
    set_output_delay 0 -clock $clock $object
    lappend ports [list $port -to]
  }
}

# worst setup and hold path of each port
set table [open $::env(HANDOFF_TABLE) w]
puts $table "port\tcheck\tslack_ps\tregister"
foreach entry $ports {
  lassign $entry port direction
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay $direction [get_ports $port]]
    if {![llength $ends]} {
      error "no $check path $direction $port"
    }
    set end [lindex $ends 0]
    set register [get_full_name [expr {$direction eq "-from" ? [$end pin] : [$end startpoint]}]]
    puts $table [format "%s\t%s\t%.2f\t%s" $port $check [expr {[$end slack] * 1e12}] $register]
  }
}
close $table
puts "handoff timing: [llength $ports] ports, $source"
