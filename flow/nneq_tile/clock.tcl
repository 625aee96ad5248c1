# Tile clock tree and repair against it

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is far above the layer the tree is routed on.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# clock tree
estimate_parasitics -placement
set cluster_args {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  set cluster_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable {*}$cluster_args

# Late branches for the late inputs
# dec_state and pre_map arrive late, by their budget from the mean clock arrival, at the registers
# of the last stage, whose short gated branch the tree leaves early. One buffer behind each such
# clock gate moves them towards the mean.
foreach gate $::env(LATE_CLOCK_GATES) {
  set gated [[[ord::get_db_block] findInst $gate] findITerm GCLK]
  insert_buffer -buffer_cell $::env(LATE_CLOCK_BUFFER) -net [[$gated getNet] getName] \
    -buffer_name late_clock
}

source [file join $::env(FLOW_COMMON) clock_repair.tcl]
