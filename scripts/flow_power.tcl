# Power of a layout stage at TT, for judging layout changes before sign-off, read from its DEF
#
# The activity is a sign-off run's per-pin annotation of the workload. Pins that it does not name,
# such as those of cells that a later layout added, take the activity that the timer propagates.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES_TT) $::env(BLOCK_LIBS_TT)] {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

if {![file exists $::env(POWER_ACTIVITY)]} {
  puts "Error: no activity file $::env(POWER_ACTIVITY)"
  exit 1
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# per instance, in the sign-off's own columns
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $master {*}$power] \t]
}
close $table

report_power
