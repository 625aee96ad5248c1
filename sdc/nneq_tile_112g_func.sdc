# nneq_tile of the 112G grade (nneq_tile_112g), functional mode (ps, fF)

# Every figure tied to the compute period follows this one.
set period 640.0

# compute clock
create_clock -name clk -period $period [get_ports clk]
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
set_input_delay {*}$outside -max 380 [get_ports {rst_n win_data* win_bank wt_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n win_data* win_bank wt_*}]
# win_valid and win_live at 360 ps rather than 380: they enable the stage clock gates, whose
# check comes at the gate's early clock, and the spine delivers them about 35 ps inside 380.
set_input_delay {*}$outside -max 360 [get_ports {win_valid win_live}]
set_input_delay {*}$outside -min 0 [get_ports {win_valid win_live}]

# decision state and prefix maps
set_input_delay {*}$outside -max 300 [get_ports pre_map*]
set_input_delay {*}$outside -min 0 [get_ports pre_map*]
# dec_state at 395 ps rather than release 1.2's 420: the loop through the spine keeps about
# +48 ps at 640 ps, and llr_out needs the 25 ps in the tile (Ludlamite-NNEQ plan, "Speed grade 112G").
set_input_delay {*}$outside -max 395 [get_ports dec_state*]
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
