# readout clock
create_clock -name clk -period 7.5 [get_ports clk]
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

# scan enable
# sign-off times functional operation with scan off. The flow reads this file without
# SIGNOFF_MODE and leaves the enable free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan enable low in functional operation
    set_case_analysis 0 [get_ports scan_en_i]
}

# test mode
# test_mode_i only holds the column selects low and is held at 0 by the top in functional operation.
# Left free it would time a path from its input budget straight through to the select outputs' budget.
set_case_analysis 0 [get_ports test_mode_i]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# early arrival from the top
# The top's trunk reaches the four partition clk pins up to 0.1 ns apart, and the top's registers and
# strip buffers feed every partition against one mean arrival. The inputs that the top drives therefore
# take -0.1 ns as their earliest arrival, so that the partition's own hold repair covers the spread.
set top_clock_spread 0.1

# matrix column bus and fast-OR
# 4.1 ns at the top's north ports, plus what lies between those ports and this partition's pins: the
# strip buffer and its wire (0.11 ns, slow corner, run 40), and the on-chip variation of the top's clock
# path to the partition's clk pin (about 3.1 ns at the slow corner), which flat timing counts late at the
# port reference and early at the partition's registers, 10% of it or 0.31 ns. The last 0.08 ns cover
# the spread of the four clk pins. Flat timing read these paths 0.37 ns worse than the partition alone
# did at 4.2 ns (run 40), so 4.2 ns left the flat analysis 0.18 ns short.
set matrix_inputs [get_ports {col_data_i[*] col_fast_or_i[*]}]
set_input_delay {*}$outside -max 4.6 $matrix_inputs
set_input_delay {*}$outside -min -$top_clock_spread $matrix_inputs

# matrix select and stamps
set matrix_outputs [get_ports {col_select_o[*] ts_query_o[*] ts_tag_o[*]}]
set_output_delay {*}$outside -max 3.6 $matrix_outputs
set_output_delay {*}$outside -min 0.0 $matrix_outputs

# window, configuration and credits from top band registers
set band_inputs [get_ports {window_close_i window_ts_i[*] column_mask_i[*] stream_credit_i}]
set_input_delay {*}$outside -max 2.7 $band_inputs
set_input_delay {*}$outside -min -$top_clock_spread $band_inputs

# stream, hit count and hold flag to top band registers
set band_outputs [get_ports {stream_data_o[*] stream_valid_o hit_words_o[*] hold_o}]
set_output_delay {*}$outside -max 2.7 $band_outputs
set_output_delay {*}$outside -min 0.0 $band_outputs

# synchronized readout reset
set_input_delay {*}$outside -max 3.4 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports
# they are static in functional operation, but scan_in_i and scan_en_i reach the scan flops and
# clock gates, so they keep a budget and a hold check like any other port
set scan_inputs [get_ports {scan_in_i[*] scan_en_i test_mode_i}]
set_input_delay {*}$outside -max 3.4 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.1 [get_ports {scan_out_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out_o[*]}]
