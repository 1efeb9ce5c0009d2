source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 909 [get_pins u_pll/CLKOUT]
create_clock -name clk_ref -period 10000 [get_ports pll_ref_clk]

# The register clock is the root clock behind a gate that passes every second pulse, so it rises on
# master edges 1 and 5 and falls on edge 2. It is created on the gate, since the tree builder
# crashes on a generated clock at a divider's own output.
create_generated_clock -name clk_axi -source [get_pins u_clock_root.u_axi_gate.u_icg/CLK] -master_clock clk_core \
  -edges {1 2 5} [get_pins u_clock_root.u_axi_gate.u_icg/GCLK]
create_generated_clock -name clk_axi_fwd -source [get_pins u_clock_root.u_axi_gate.u_icg/GCLK] -master_clock clk_axi \
  -divide_by 1 [get_ports s_axi_aclk]
# The SoC launches and captures the stream ports on stream_clk, the ungated core clock forwarded from
# the west edge.
create_generated_clock -name clk_core_fwd -source [get_pins u_pll/CLKOUT] -master_clock clk_core \
  -divide_by 1 [get_ports stream_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# The session that writes the top's timing views leaves the clock ports undriven, since
# write_timing_model would count the driver's delay into every arc of the view.
set_load 10 [all_outputs]
if {[info exists ::env(TOP_TIMING_VIEWS)]} {
  set driven_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {pll_ref_clk scan_clk}} { lappend driven_inputs $port }
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven_inputs
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# STREAM PORTS
# Against the forwarded core clock at its port.
set stream_inputs [get_ports {ifm_in_data* ifm_in_valid wgt_in_data* wgt_in_valid ofm_out_ready}]
set stream_outputs [get_ports {ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid}]
set_input_delay -clock clk_core_fwd -max 455 $stream_inputs
set_input_delay -clock clk_core_fwd -min 0 $stream_inputs
set_output_delay -clock clk_core_fwd -max 410 $stream_outputs
set_output_delay -clock clk_core_fwd -min 0 $stream_outputs

# AXI4-LITE
# Against the forwarded register clock at its port.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid irq}]
set_input_delay -clock clk_axi_fwd -max 730 $axi_inputs
set_input_delay -clock clk_axi_fwd -min 0 $axi_inputs
set_output_delay -clock clk_axi_fwd -max 730 $axi_outputs
set_output_delay -clock clk_axi_fwd -min 0 $axi_outputs

# The forwarded register clock is bounded as the core clock is, from the registers' mean clock to half
# a register clock cycle after it, so that its port is no unconstrained endpoint.
set axi_outside [at_mean_arrival clk_axi]
set_output_delay {*}$axi_outside -rise -max 909 [get_ports s_axi_aclk]
set_output_delay {*}$axi_outside -rise -min 0 [get_ports s_axi_aclk]
set_output_delay {*}$axi_outside -clock_fall -fall -max 909 -add_delay [get_ports s_axi_aclk]
set_output_delay {*}$axi_outside -clock_fall -fall -min 0 -add_delay [get_ports s_axi_aclk]

# TEST PORTS
# functional mode: the tester holds test mode and scan enable low
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The scan clock stops at the root mux in this mode. It is created for sign-off alone: OpenSTA counts
# it on every register behind the mux whatever the case analysis, which the flow's guard refuses.
if {[info exists ::env(SIGNOFF_MODE)]} {
  create_clock -name clk_scan -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 27 [get_clocks clk_scan]
  set_clock_uncertainty -hold 8 [get_clocks clk_scan]
}

# The chains' ends carry no data while scan enable is low, so they are bounded like the asynchronous
# inputs, with no hold, to the half scan period that shift mode gives them; a chain's end on a far tile
# column needs more than a core cycle to reach the west edge.
set scan_ports [get_ports {scan_in* scan_out*}]
set_input_delay -clock clk_core 0 [get_ports scan_in*]
set_output_delay -clock clk_core 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out*]
set_false_path -hold -through $scan_ports

# ASYNCHRONOUS INPUTS
# Each asynchronous input takes the clock of the logic that it enters at no delay, so that the timer
# counts its endpoints as constrained, and is then bounded with no hold. Both resets enter through
# their synchronizers, within one core cycle of the first stage.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_input_delay -clock clk_core 0 [get_ports rst_n]
set_input_delay -clock clk_axi 0 [get_ports s_axi_aresetn]
set_max_delay -ignore_clock_latency 909 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# PLL
# LOCK rises on a reference clock edge and is synchronized on the root clock, bounded to one core cycle.
set_max_delay -ignore_clock_latency 909 -through [get_pins u_pll/LOCK]
set_false_path -hold -through [get_pins u_pll/LOCK]

# The configuration ports and EN, which also clears the lock synchronizer and the register clock divider.
set pll_config [get_ports {pll_cfg_en pll_cfg_mult*}]
set_input_delay -clock clk_ref 0 $pll_config
# The configuration is static while EN is high, so these ports are bounded to one reference cycle, with no hold.
set_max_delay -ignore_clock_latency 10000 -from $pll_config
set_false_path -hold -from $pll_config
