# shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# kit limits
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]
set_max_capacitance 0.3 [current_design]

# shift mode
# every scan flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en_i]
# the tester holds the reset inactive while the chains shift, and the functional mode times it
set_case_analysis 1 [get_ports rst_n]
# test mode holds the column selects low while the chains shift
set_case_analysis 1 [get_ports test_mode_i]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and test mode
set_input_delay {*}$outside -max 25.0 [get_ports {scan_in_i[*] test_mode_i}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in_i[*] test_mode_i}]
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out_o[*]}]

# functional ports
# They carry no data while the chains shift, and half the shift period keeps them timed. Their earliest
# arrival allows for the spread of the top's trunk, as in functional mode.
set functional_inputs [get_ports {col_data_i[*] col_fast_or_i[*] window_close_i window_ts_i[*] column_mask_i[*] stream_credit_i}]
set_input_delay {*}$outside -max 25.0 $functional_inputs
set_input_delay {*}$outside -min -0.1 $functional_inputs
set functional_outputs [get_ports {col_select_o[*] ts_query_o[*] ts_tag_o[*] stream_data_o[*] stream_valid_o hit_words_o[*] hold_o}]
set_output_delay {*}$outside -max 25.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
