# Libraries, design and constraints of a layout stage, read through the level's setup.tcl

# libraries and hard macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(LIB_FILES_FAST)]} {
  # slow corner for setup, fast corner for hold
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS_SS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FILES_FAST) $::env(BLOCK_LIBS_FF)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS_SS)] {
    read_liberty $lib
  }
}

# design, from the netlist or from the previous stage
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# wire estimates and barred cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The scan enable stays free in the layout, so that it gets a port buffer and a tree and the
# shift paths get hold repair. Each mode's constraints hold it at sign-off.
unset_case_analysis [get_ports scan_en]

# Legal rows after a repair. A level whose new cells must first join a region redefines it.
proc legalize {} {
  detailed_placement
}

# Cells of the setup repairs. A level whose settings give SETUP_REPAIR_DONT_USE lets its setup
# repairs choose from a wider set than DONT_USE_CELLS allows every other step; without it both
# procedures leave the barred cells as they are.
proc barred_cells {patterns} {
  if {![info exists ::env(SETUP_REPAIR_DONT_USE)]} return
  unset_dont_use [get_lib_cells *]
  set_dont_use $patterns
}
proc setup_repair_cells {} {
  if {[info exists ::env(SETUP_REPAIR_DONT_USE)]} {
    barred_cells $::env(SETUP_REPAIR_DONT_USE)
  }
}
proc default_cells {} {
  barred_cells $::env(DONT_USE_CELLS)
}
