# nneq of the 112G grade (nneq_112g), scan shift mode (ps, fF): as release 1.2's, since the
# shift clocks do not follow the grade

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The weight store's SRAM has a typical view only, so its cell delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_n fab_rst_n smp_* cfg_in_tdata* cfg_in_tvalid cfg_in_tlast cfg_out_tready scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk fab_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# scan chains: chain 0 holds the fabric registers, the others the compute registers
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
set compute_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max 3000 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 3000 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out

# functional ports
set_input_delay {*}$compute -max 3000 [get_ports smp_*]
set_input_delay {*}$compute -min 0 [get_ports smp_*]
set_output_delay {*}$compute -max 3000 [get_ports fec_*]
set_output_delay {*}$compute -min 0 [get_ports fec_*]
set cfg_inputs [get_ports {cfg_in_tdata* cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set cfg_outputs [get_ports {cfg_in_tready cfg_out_tdata* cfg_out_tvalid cfg_out_tlast}]
set_input_delay {*}$fabric -max 3000 $cfg_inputs
set_input_delay {*}$fabric -min 0 $cfg_inputs
set_output_delay {*}$fabric -max 3000 $cfg_outputs
set_output_delay {*}$fabric -min 0 $cfg_outputs

# asynchronous resets

# rst_n and fab_rst_n are asynchronous and each enters a two-flop synchronizer of its own clock.
# The wire to the first stage is held within one shift period, and hold is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# clock domain crossings

# The FIFOs' Gray pointers and the reset handshake cross through two-flop synchronizers, and
# the two shift clocks have no phase relation. Each crossing is held within one shift period,
# and its hold is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
