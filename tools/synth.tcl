# Synthesis of one level, with settings from the Makefile

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their names, polarity and copies, so that the replicated decision registers
# survive and the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers (a reference pin once the tree
# is built), so the estimate takes no clock tree: with one, inputs would seem earlier and outputs
# later by its depth.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Late paths are built 5% slower than the layout's derate, for the wires and port buffers that
# the estimate leaves out.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort $::env(SYNTH_EFFORT)

# reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/synth_ends.rpt
report_checks -path_delay max -digits 1 > $reports/synth_worst.rpt

write_netlist $::env(SYNTH_NETLIST)
