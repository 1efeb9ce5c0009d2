source /opt/signoff/sdc.tcl

# CLOCKS
# Test mode passes the scan clock through the root mux, the register clock gate and the array gate,
# so every flop shifts on it. The PLL runs on its reference clock alone.
create_clock -name clk_scan -period 10000 [get_ports scan_clk]
create_clock -name clk_ref -period 10000 [get_ports pll_ref_clk]
# Both forwarded clocks carry the scan clock in this mode, and each is a generated clock on its port, as in
# the functional mode. No port counts from them here: every port of this mode counts from the registers'
# mean clock arrival (PORTS below).
create_generated_clock -name clk_scan_stream_fwd -source [get_ports scan_clk] -master_clock clk_scan \
  -divide_by 1 [get_ports stream_clk]
create_generated_clock -name clk_scan_axi_fwd -source [get_ports scan_clk] -master_clock clk_scan \
  -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# shift mode: the root mux takes the scan clock and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every synchronous port is held to half the scan period either way, from the mean arrival of the
# scan clock at the registers. The forwarded clocks carry the scan clock in test mode.
set scan_outside [at_mean_arrival clk_scan]
set shift_port_budget 5000
set synchronous_inputs [get_ports {ifm_in_data* ifm_in_valid wgt_in_data* wgt_in_valid ofm_out_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata*
                                   s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                                   s_axi_rready scan_in*}]
set synchronous_outputs [get_ports {ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid s_axi_awready
                                    s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                                    s_axi_rresp* s_axi_rvalid irq scan_out*}]
set_input_delay {*}$scan_outside -max $shift_port_budget $synchronous_inputs
set_input_delay {*}$scan_outside -min 0 $synchronous_inputs
set_output_delay {*}$scan_outside -max $shift_port_budget $synchronous_outputs
set_output_delay {*}$scan_outside -min 0 $synchronous_outputs

# ASYNCHRONOUS INPUTS
# Both resets enter through their synchronizers, bounded to one scan cycle; hold has no meaning
# across the crossing.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 10000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# PLL
# LOCK rises on a reference clock edge and is synchronized on the root clock, bounded to one scan cycle.
set_max_delay -ignore_clock_latency 10000 -through [get_pins u_pll/LOCK]
set_false_path -hold -through [get_pins u_pll/LOCK]

# The configuration ports and EN, which also clears the lock synchronizer and the register clock divider.
set pll_config [get_ports {pll_cfg_en pll_cfg_mult*}]
# The configuration is static while EN is high, so these ports are bounded to one reference cycle, with no hold.
set_max_delay -ignore_clock_latency 10000 -from $pll_config
set_false_path -hold -from $pll_config
