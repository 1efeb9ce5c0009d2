source /opt/signoff/sdc.tcl

# CLOCK
set period 909
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# Sign-off holds the functional mode. The flow reads this file without SIGNOFF_MODE and leaves both
# pins free, so that it also repairs hold on the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan chains closed
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry 10% either way.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# DRIVERS AND LOADS
# The session that writes the tile's timing views drives no port, since write_timing_model would count
# the driver's delay into every arc of the view. It gives the ports the slews that the top's H-tree
# leaves and data drivers deliver at the tile's pins instead.
set_load 10 [all_outputs]
if {[info exists ::env(TILE_TIMING_VIEWS)]} {
  set_input_transition $::env(TILE_VIEW_INPUT_SLEW) [all_inputs -no_clocks]
  set_input_transition $::env(TILE_VIEW_CLOCK_SLEW) [get_ports clk]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Inputs arrive at 30% of the period and outputs leave 75% of it to the outside, both counted from
# the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk_core]
set input_budget 273
set output_budget 682

# mesh links
set link_inputs [get_ports {*_in_data[*] *_in_tag[*] *_in_valid *_out_credit}]
set link_outputs [get_ports {*_out_data[*] *_out_tag[*] *_out_valid *_in_credit}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset and position straps
# tile_row and tile_col are tied at the top; they are timed like any other input.
set control_inputs [get_ports {rst_n tile_row tile_col[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
