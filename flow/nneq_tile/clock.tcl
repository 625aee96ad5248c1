# Tile clock tree and repair against it

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is far above the layer the tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair against the built tree
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join $::env(FLOW_COMMON) reports.tcl]
write_reports clock
report_clock_skew > [file join $::env(REPORTS_DIR) clock_skew.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > [file join $::env(REPORTS_DIR) clock_hold_paths.rpt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
