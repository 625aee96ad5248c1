# Repair against the clock trees that the level's clock.tcl has built

set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# repair against the built trees, hold at the fast corner
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
setup_repair_cells
repair_timing -setup
default_cells
# The tools' HOLD_REPAIR_ARGS keep hold cells to the ends that miss the margin. Left to itself the
# repair also padded ends that met it, such as FEC register inputs with over 30 ps of hold slack.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
legalize
check_placement -verbose

estimate_parasitics -placement
source [file join $::env(FLOW_COMMON) reports.tcl]
write_reports clock
report_clock_skew > [file join $::env(REPORTS_DIR) clock_skew.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > [file join $::env(REPORTS_DIR) clock_hold_paths.rpt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
