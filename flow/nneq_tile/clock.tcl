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

source [file join $::env(FLOW_COMMON) clock_repair.tcl]
