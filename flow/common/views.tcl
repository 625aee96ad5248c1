# Block views for the level above, one corner a session

source [file join $::env(FLOW_DIR) setup.tcl]

# extracted parasitics of a routed level, else estimates from the placement
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# timing model of the corner that LIB_FILES holds, from the constraints without driving cells
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)

# abstract, where VIEW_LEF is set
if {[info exists ::env(VIEW_LEF)]} {
  source [file join $::env(FLOW_COMMON) abstract.tcl]
}
