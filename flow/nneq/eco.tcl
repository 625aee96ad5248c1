# Timing repair on the routed top

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_COMMON) eco.tcl]

# clock latency and port register arrivals
report_clock_latency -include_internal_latency >> [file join $::env(REPORTS_DIR) final_clock_skew.rpt]
report_port_registers [file join $::env(REPORTS_DIR) final_port_registers.rpt]
