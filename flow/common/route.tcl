# Routing, fill and supply connections, after the level's setup.tcl

source [file join $::env(FLOW_COMMON) reports.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# global route, which stops on overflow
global_route -congestion_report_file [file join $::env(REPORTS_DIR) global_route_congestion.rpt]
estimate_parasitics -global_routing
write_reports global_route
write_db $::env(GLOBAL_ROUTE_DB)

# Decap and filler cells go in ahead of the detailed route, since the decap cells' first-metal
# shapes can break spacing to wires that are already there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route, which must end clean
set drc_report [file join $::env(REPORTS_DIR) route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# The router can stop with a few knots left, and a second call goes on from its wires.
set file [open $drc_report]
set left [regexp -all -line {^violation type} [read $file]]
close $file
if {$left > 0} {
  puts "second detailed route for $left violations"
  detailed_route -output_drc $drc_report -verbose 1
}
require_clean_route $drc_report

# The kit's LEF has no antenna rules, so this only records that nothing is found.
check_antennas -report_file [file join $::env(REPORTS_DIR) route_antenna.rpt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
write_reports route
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > [file join $::env(REPORTS_DIR) route_hold_paths.rpt]
