# The flow repairs in the functional mode with scan_en held, so it never sees the scan flops' SI checks in
# that mode or their D checks in the shift mode, which sign-off judges. Each run loads one corner, since
# with both loaded the registers' mean clock arrival, from which the port delays count, came out 38 ps late;
# only the functional hold repair loads both, and leaves the ports to a run of its own.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO_MODE)
# The design is loaded with an empty SDC. The mode's SDC is read once the wires are estimated and the
# clock tree is marked as built, so that its port delays count from the registers' mean clock arrival, as
# sign-off counts them.
set empty_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT)_empty.sdc
set out [open $empty_sdc w]
puts $out "# empty: cts_eco.tcl reads the mode SDC after the estimate"
close $out
load_design $::env(ECO_IN).odb [file tail $empty_sdc]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc estimate {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc report_slack {label} {
  utl::report "cts_eco $::env(ECO_MODE) $::env(CORNERS) $label: worst slack, setup then hold"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
}

# BEFORE
estimate
# The shift mode's test_mode is held at its loads, not at the port (shift_mode.tcl).
source $::env(TOP_FLOW_DIR)/shift_mode.tcl
set sdc $::env(ECO_SDC)
if {$mode eq "shift"} {
  set sdc [shift_mode_sdc $sdc $::env(RESULTS_DIR)/$::env(ECO_OUT)_shift.sdc "cts_eco shift $::env(CORNERS)"]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The mode's SDC holds scan_en, and OpenSTA then drops the scan flops' checks that the kit's Liberty
# conditions on SE (D checks when SE is high, SI checks when it is low). Sign-off judges both in either
# mode (its first run on the top failed hold at D in the shift mode and at SI in the functional mode), so
# the enable is left free here.
unset_case_analysis [get_ports scan_en]
# Shift-mode hold from the inputs counts from the registers' mean clock arrival, which moved between the
# clock tree database and the routed one: on the first top, this script read -103 ps on its clock tree
# database where sign-off read -147 ps on the routed layout (this script's method, run on sign-off's own
# layout and parasitics, gave sign-off's -147.06 ps and reference pin). So the shift run holds the AXI
# and scan inputs, which sign-off found short, to a second minimum delay 45 ps before the SDC's, from the
# same reference pin. The AXI inputs had over 415 ps of setup slack at SS in the functional mode there;
# the stream inputs, which had none, are left as the SDC has them.
if {$mode eq "shift"} {
  set chosen [array names ::clock_arrival::chosen clk_scan,*]
  if {[llength $chosen] != 1} {
    error "cts_eco: no single reference pin for clk_scan's inputs"
  }
  set inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                         s_axi_arvalid s_axi_rready scan_in*}]
  set_input_delay -min -45 -clock clk_scan -reference_pin $::clock_arrival::chosen([lindex $chosen 0]) -add_delay $inputs
  utl::report "cts_eco shift $::env(CORNERS): [llength $inputs] inputs held 45 ps earlier from [lindex [split [lindex $chosen 0] ,] 1]"
  # The shift runs repair hold from the inputs only. Hold from a register or a tile's output is the same
  # in both modes except between the AXI and core registers, which sign-off did not find short in the
  # shift mode on the first top; the functional runs repair it with the functional setup in view. Repaired
  # here, the shift mode's own hold figures at FF on the clock tree database put 548 buffers on the
  # egress's inputs and cost the functional mode 162 ps of setup at SS.
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from [get_cells -filter "ref_name == npu_tile" *]
}

# Ports of the forwarded clocks, whose hold only a session with one corner reads right.
set forwarded_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                                 s_axi_araddr* s_axi_arvalid s_axi_rready ifm_in_data* ifm_in_valid wgt_in_data*
                                 wgt_in_valid ofm_out_ready}]
set forwarded_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                                  s_axi_rresp* s_axi_rvalid irq ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid}]
set internal [concat [all_registers] [get_cells -filter "ref_name == npu_tile" *]]
if {$mode eq "func" && [llength $::env(CORNERS)] == 2} {
  # Hold is repaired with the slow corner loaded beside the fast one, so that no delay goes onto a net
  # that a setup-critical path shares: on the fourth routed top, the fast corner alone put a 108 ps
  # delay cell on u_sequencer.state[2], whose other loads then missed setup at SS by 29 ps.
  set_false_path -hold -from $forwarded_inputs
  set_false_path -hold -to $forwarded_outputs
} elseif {$mode eq "func" && [info exists ::env(ECO_PORTS_ONLY)]} {
  set_false_path -hold -from $internal -to $internal
}
report_slack before

# REPAIR
# Cells as they stand, so that the placement of those that the repair leaves alone is kept.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[llength $::env(CORNERS)] != 1 && !($mode eq "func" && $::env(CORNERS) eq "slow fast")} {
  error "cts_eco: one corner a run, or both for the functional hold repair; CORNERS is '$::env(CORNERS)'"
}
if {$mode eq "func" && $::env(CORNERS) eq "slow"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

# New and resized cells are placed; every other placed cell is locked meanwhile.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
utl::report "cts_eco $mode $::env(CORNERS): [llength $changed] cells added or resized"

# AFTER
estimate
report_slack after
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
utl::report "cts_eco $mode $::env(CORNERS): done"
