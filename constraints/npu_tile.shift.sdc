source /opt/signoff/sdc.tcl

# CLOCK
set period 10000
create_clock -name clk_scan -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# TEST CONTROLS
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock gate is open
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry 10% either way.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The functional budgets as shares of the scan period: inputs at 30%, outputs leaving 75%.
set outside [at_mean_arrival clk_scan]
set input_budget 3000
set output_budget 7500

# mesh links
set link_inputs [get_ports {*_in_data[*] *_in_tag[*] *_in_valid *_out_credit}]
set link_outputs [get_ports {*_out_data[*] *_out_tag[*] *_out_valid *_in_credit}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset and position straps
set control_inputs [get_ports {rst_n tile_row tile_col[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# test
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
