# Block views for the level above, one corner a session

source [file join $::env(FLOW_DIR) setup.tcl]
estimate_parasitics -placement

# timing model of the corner that LIB_FILES holds, from the constraints without driving cells
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)

# abstract, where VIEW_LEF is set. Every routing layer up to the top one is blocked over the
# whole block, routed yet or not, so that the level above routes over it only on higher layers.
if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
