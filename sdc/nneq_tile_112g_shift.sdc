# nneq_tile of the 112G grade (nneq_tile_112g), scan shift mode (ps, fF): as release 1.2's,
# since the shift clock does not follow the grade

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_n win_* wt_* pre_map* dec_state* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
set_input_delay {*}$outside -max 3000 [get_ports {rst_n win_* wt_* pre_map* dec_state*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_* wt_* pre_map* dec_state*}]
set_output_delay {*}$outside -max 3000 [get_ports {map_out* llr_out*}]
set_output_delay {*}$outside -min 0 [get_ports {map_out* llr_out*}]
