# Top placement with scan chains

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The link monitor's registers keep free sites beside them through placement. Packed at the spine's
# density, its west half crowded the tracks of the spine's second column past what the global route
# could fill.
set padded [get_cells $::env(PADDED_REGISTERS)]
set_placement_padding -instances $padded -left $::env(PADDING_SITES) -right $::env(PADDING_SITES)
puts "[llength $padded] registers with [expr {2 * $::env(PADDING_SITES)}] free sites beside them"

# first placement, to stitch the chains by location
global_placement -density $::env(PLACE_DENSITY)
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]

# Port buffers. Repairs keep the port buffers as they are, and each FEC output drives a wire
# across the north tile row, so the outputs get a strong buffer.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER)
join_regions

# The wires of the south and north pins cross a tile row, where no cell can stand. Repairs leave
# them alone, since a buffer on the way would land in the west column, the nearest free rows.
set die [$block getDieArea]
set crossing 0
foreach bterm [$block getBTerms] {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin yMin] == [$die yMin] || [$pin yMax] == [$die yMax]} {
    [$bterm getNet] setDoNotTouch 1
    incr crossing
  }
}
puts "$crossing pin nets across the tile rows kept as they are"

source [file join $::env(FLOW_COMMON) place_repair.tcl]

# utilization by region: the west column and the spine between the tile rows
proc region_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nneq_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set spine_bottom [tcl::mathfunc::min {*}[lmap box $tiles {expr {[$box yMax] < [$core yMax] ? [$box yMax] : 1e12}}]]
  set spine_top [tcl::mathfunc::max {*}[lmap box $tiles {expr {[$box yMin] > [$core yMin] ? [$box yMin] : -1}}]]
  return [list \
    west_column [list [$core xMin] [$core yMin] $west [$core yMax]] \
    spine [list $west $spine_bottom [$core xMax] $spine_top]]
}
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) place_regions.rpt] w]
foreach {name box} [region_boxes] {
  lassign $box left bottom right top
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
    set area [expr {double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set total [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
  set line [format "%-12s %9.1f um2  cells %8.1f um2  macros %7.1f um2  utilization %5.1f%%" $name $total \
    $cells $macros [expr {100.0 * ($cells + $macros) / $total}]]
  puts $line
  puts $report $line
}
close $report

# Congestion of a trial global route, over the whole outline and in the spine. The placement is
# saved before it.
set routable [check_routability -report_file [file join $::env(REPORTS_DIR) place_congestion.rpt]]
puts "global route without overflow: [expr {$routable ? {yes} : {no}}]"
