# Constraints of one mode with the port budgets resolved against the routed top's clock arrival

proc need {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS)] {
  read_liberty [need $lib]
}
read_db [need $::env(HANDOFF_DB)]
read_spef [need $::env(HANDOFF_SPEF)]

# The mode's constraints take their port budgets from the mean clock arrival of the built tree,
# through a procedure of the sign-off installation. Written back, they hold the figures alone.
set ::clock_tree_built 1
read_sdc [need $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT_SDC)
