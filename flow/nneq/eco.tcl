# Timing repair on the routed top

source [file join [file dirname [info script]] setup.tcl]

# With hold padded only to its margin, sign-off read the sample inputs' hold 6 to 17 ps below this
# session at FF: it picks the reference register of the port budgets after extraction, and its
# extraction gives the clock nets about 7% more capacitance. The repair here pads those inputs
# against a minimum input delay of -15 ps, and the SDC keeps its 0.
set_input_delay {*}[at_mean_arrival clk] -min -15 [get_ports smp_*]
# Sign-off's extraction gives the clock root's long wire to the east branch 19 pieces, one of 930
# ohm, where this session's gives 47 of under 50 ohm, and the east branch's registers then capture
# up to 8 ps later at FF there (run top16-a: u_monitor.u_slice3.flags[4]/SI read +7.3 ps here and
# -3.0 ps at sign-off). The routed repair pads hold to a margin of its own.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
# The monitor fills half of the spine's rows, and the cells that the repair adds there move others as
# they are legalized, so the top takes further rounds on its own result: the first adds about 600
# buffers and 1,900 hold cells, the third a few dozen.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  puts "eco round $round"
  source [file join $::env(FLOW_COMMON) eco.tcl]
}

# clock latency and port register arrivals
report_clock_latency -include_internal_latency >> [file join $::env(REPORTS_DIR) final_clock_skew.rpt]
report_port_registers [file join $::env(REPORTS_DIR) final_port_registers.rpt]
