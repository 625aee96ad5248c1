# Tile placement with scan chains

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, to stitch the chains by location
global_placement -density $::env(PLACE_DENSITY)
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]

# port buffers and timing-driven placement
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# electrical and setup repair, legal rows
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clock
estimate_parasitics -placement
source [file join $::env(FLOW_COMMON) reports.tcl]
write_reports place

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
