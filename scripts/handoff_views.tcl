# Timing model of the routed top at one corner, for chip integration

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# cells, SRAM and tile views of the corner that LIB_FILES and BLOCK_LIBS hold
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
  read_liberty [need $lib]
}
read_db [need $::env(HANDOFF_DB)]

# functional constraints without driving cells, clocks through the built tree
set ::clock_tree_built 1
read_sdc [need $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# The scan enable is left free, as in the tile's views, so that the model also carries the
# shift paths and the enable's own arcs. Functional timing holds it at 0 at the chip.
unset_case_analysis [get_ports scan_en]

read_spef [need $::env(HANDOFF_SPEF)]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)
