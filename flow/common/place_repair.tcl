# Timing-driven placement, repair and legal rows, after the level's port buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# electrical and setup repair, legal rows
estimate_parasitics -placement
repair_design
legalize
estimate_parasitics -placement
setup_repair_cells
repair_timing -setup
default_cells
legalize
check_placement -verbose

# timing at the slow corner, ideal clock
estimate_parasitics -placement
source [file join $::env(FLOW_COMMON) reports.tcl]
write_reports place

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
