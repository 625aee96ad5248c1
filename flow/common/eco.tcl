# Timing repair on the routed database, after the level's setup.tcl

source [file join $::env(FLOW_COMMON) reports.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set block [ord::get_db_block]

# timing on extracted wires
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract [file join $::env(REPORTS_DIR) eco_start.spef]
write_reports eco_start

# Cells and pins before the repair, fillers aside, so that only the nets that it touches lose
# their wires.
remove_fillers
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set places_before [cell_places $block]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
global_route -start_incremental
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
setup_repair_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
default_cells
# The tools' HOLD_REPAIR_ARGS keep hold cells to the ends that miss the margin. Left to itself the
# repair also padded ends that met it, such as FEC register inputs with over 30 ps of hold slack.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
legalize
check_placement -verbose

# Wires go from every net that has new pins, or a pin on a cell that was added, resized or moved.
set places_after [cell_places $block]
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set pins [net_pins $net]
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [file dirname $pin]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved, $rerouted nets to route again"
global_route -end_incremental

# fill and detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set drc_report [file join $::env(REPORTS_DIR) eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
require_clean_route $drc_report
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antenna.rpt]

# Threshold-voltage recovery, where the level's settings ask for it, on extracted wires
if {[info exists ::env(VT_RECOVERY)]} {
  extract [file join $::env(REPORTS_DIR) eco_recovery.spef]
  source [file join $::env(FLOW_COMMON) vt_recovery.tcl]
}

# Placement boxes that only guide the flow leave the final database, their cells staying where
# they are.
if {[info exists ::env(FINAL_RELEASED_REGIONS)]} {
  foreach region [$block getRegions] {
    if {[$region getName] ni $::env(FINAL_RELEASED_REGIONS)} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_NETLIST)

# final timing
extract $::env(OUTPUT_SPEF)
write_reports final
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > [file join $::env(REPORTS_DIR) final_hold_paths.rpt]
report_clock_skew > [file join $::env(REPORTS_DIR) final_clock_skew.rpt]
