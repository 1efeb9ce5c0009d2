# The place step loads the slow corner alone, as sign-off does, and repairs setup, keeping the buffers
# that hold repair put in, then hold. The route step loads both corners, so that its hold repair sees the
# setup cost at SS, and leaves the ports of the forwarded clocks out, since with both corners loaded their
# latency mixes the corners (hold at the AXI ports read up to 390 ps short). Each step tears only the wires
# that its changes leave wrong; the route step then routes the top in detail along the global routes that
# every other net keeps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/grt_before.tcl

set mode func
# The design is loaded with an empty SDC. The SDC is read once the wires are extracted and the clock
# tree is marked as built, so that its port delays count from the registers' mean clock arrival, as
# sign-off counts them.
set empty_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT)_empty.sdc
set out [open $empty_sdc w]
puts $out "# empty: route_eco.tcl reads the SDC after the extraction"
close $out
load_design $::env(ECO_IN).odb [file tail $empty_sdc]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc estimate {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
  }
}

proc report_slack {label} {
  utl::report "route_eco func $::env(CORNERS) $label: worst slack, setup then hold"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
}

# BEFORE
estimate
set sdc $::env(ECO_SDC)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The mode's SDC holds scan_en, and OpenSTA then drops the scan flops' checks that the kit's Liberty
# conditions on SE (D checks when SE is high, SI checks when it is low). Sign-off judges both in either
# mode (its first run on the top failed hold at D in the shift mode and at SI in the functional mode), so
# the enable is left free here.
unset_case_analysis [get_ports scan_en]
if {[llength $::env(CORNERS)] == 2} {
  set_false_path -hold -from [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                                        s_axi_araddr* s_axi_arvalid s_axi_rready ifm_in_data* ifm_in_valid wgt_in_data*
                                        wgt_in_valid ofm_out_ready}]
  set_false_path -hold -to [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                                      s_axi_rresp* s_axi_rvalid irq ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid}]
}
report_slack before

# REPAIR
# Cells as they stand, so that the placement of those that the repair leaves alone is kept.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set step $::env(ECO_STEP)
if {!($step in {place clock} && $::env(CORNERS) eq "slow") && !($step eq "route" && $::env(CORNERS) eq "slow fast")} {
  error "route_eco: step '$step' at '$::env(CORNERS)'; place and clock run at slow, route at slow and fast"
}
remove_fillers

# The loaded routes register a router callback, which crashes on the first resized cell (GlobalRouter::
# addDirtyNet) unless an incremental route is open.
global_route -start_incremental
if {$step eq "place"} {
  # Rebuffering builds its trees from the open global routes and stops on a net whose route reaches only
  # some of its pins (RSZ-0074), so setup is repaired by sizing and pin swaps alone.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -verbose
}
if {$step in {place route}} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
}

# STREAM CLOCK PORT
# The clock tree step hangs the stream_clk port buffer on the core tap's delay chain where its arrival
# meets the stream registers' mean, on estimated wires. Routed and extracted, the registers came 157 ps
# earlier than the estimate and the port did not, so the stream inputs missed setup by up to 72 ps at SS
# (run route-top-fifth). The clock step moves the buffer again, against the registers' extracted mean.
if {$step eq "clock"} {
  proc clock_mean {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk_core slow]} { continue }
      set sum [expr {$sum + [dict get $times clk_core slow]}]
      incr count
    }
    if {$count == 0} { error "route_eco: no clock arrival at [llength $pins] pins" }
    return [expr {$sum / $count * 1e12}]
  }
  set stream_pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_(ingress_ifm|ingress_wgt|egress)\.} [$inst getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { continue }
    lappend stream_pins [sta::find_pin [$clock_pin getName]]
  }
  set target [clock_mean $stream_pins]
  set buffer [[[[$block findBTerm stream_clk] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set probe [list [sta::find_pin [[$buffer findITerm Y] getName]]]
  set extracted [clock_mean $probe]
  set tap_output [[[$block findInst clkbuf_clk_core_regs] findITerm Y] getNet]
  set nets [list $tap_output]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $buffer || ![string match BUF* [[$inst getMaster] getName]]} { continue }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} { lappend nets [$output getNet] }
    }
  }
  # Each candidate is judged by the change that estimated wires give against the buffer's present net,
  # added to its extracted arrival.
  set_wire_rc -clock -layer M5
  set current_net [$input getNet]
  estimate_parasitics -placement
  set estimated [clock_mean $probe]
  set best_net $current_net
  set best_error [expr {abs($extracted - $target)}]
  set best_arrival $extracted
  foreach net $nets {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [expr {$extracted + [clock_mean $probe] - $estimated}]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_net $net
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best_net
  utl::report "route_eco clock: stream_clk port buffer on [$best_net getName], [format %.1f $extracted] ps to [format %.1f $best_arrival] ps expected, against the stream registers' [format %.1f $target] ps at SS"
}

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
utl::report "route_eco $mode $::env(CORNERS): [llength $changed] cells added or resized"

# Wires of the nets whose pins were added or moved are removed, so that they are routed again whole.
set torn 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    set moved [expr {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
}
utl::report "route_eco $mode $::env(CORNERS): wires of $torn nets removed"
global_route -end_incremental

# AFTER
# The router drops the wires of each net that an open incremental route marks, so the place step's
# report reads those nets without parasitics (hold short, setup long).
if {$step eq "place"} {
  estimate
  report_slack after
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
  utl::report "route_eco $step $::env(CORNERS): done"
  exit
}

# DETAILED ROUTE
# Every signal wire is removed and the router routes the top again in this session, along the global
# routes that the untouched nets keep and the new ones of the torn nets. With the old wires left in place,
# its first pass met 300,000 violations against 5,000 from bare guides. A route from a new global route of
# the whole top moved every wire, and setup went from +5.4 ps estimated to -29.2 ps at sign-off (run
# route-top-fourth).
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::report "route_eco $mode $::env(CORNERS): wires of all $removed routed signal nets removed"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args -verbose 1
if {![design_is_routed]} {
  error "route_eco: nets left unrouted"
}
# The database is written before the extraction, which drops the router's minimum-area patches: the fifth
# top, written after it, showed 17,000 Min_Area and Corner_Spacing markers on M2 to M6 at sign-off.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
estimate
report_slack "after, detailed route"
utl::report "route_eco $step $::env(CORNERS): done"
