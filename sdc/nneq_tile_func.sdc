# nneq_tile, functional mode (ps, fF)

# compute clock
create_clock -name clk -period 677.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [get_ports {rst_n win_* wt_* pre_map* dec_state* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window, weight bus and reset from the spine registers
set_input_delay {*}$outside -max 380 [get_ports {rst_n win_* wt_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_* wt_*}]

# decision state and prefix maps
set_input_delay {*}$outside -max 300 [get_ports pre_map*]
set_input_delay {*}$outside -min 0 [get_ports pre_map*]
set_input_delay {*}$outside -max 420 [get_ports dec_state*]
set_input_delay {*}$outside -min 0 [get_ports dec_state*]

# map to the prefix network, LLRs to the FEC register
set_output_delay {*}$outside -max 480 [get_ports map_out*]
set_output_delay {*}$outside -min 0 [get_ports map_out*]
set_output_delay {*}$outside -max 300 [get_ports llr_out*]
set_output_delay {*}$outside -min 0 [get_ports llr_out*]

# scan ports
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
