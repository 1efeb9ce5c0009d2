# CLOCK
# The period comes from the environment, so that one case can also miss.
create_clock -name clk -period $::env(TOY_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max 100 [get_ports {data_in enable test_mode}]
set_input_delay -clock clk -min 250 [get_ports {data_in enable test_mode}]
set_output_delay -clock clk -max 100 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
