# Tile placement with scan chains

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, to stitch the chains by location
global_placement -density $::env(PLACE_DENSITY)
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]

# port buffers
buffer_ports

source [file join $::env(FLOW_COMMON) place_repair.tcl]
