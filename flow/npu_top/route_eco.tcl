# With both corners loaded, the AXI clocks' latency mixes the corners and their hold reads up to 390 ps short,
# so each run loads one corner as sign-off does. The place step (slow) repairs setup, keeping the buffers that
# hold repair put in, then hold, and only tears the wires that its changes leave wrong. The route step (fast)
# repairs hold and routes every torn net.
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

proc estimate {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
  read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/$::env(ECO_OUT).spef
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
report_slack before

# REPAIR
# Cells as they stand, so that the placement of those that the repair leaves alone is kept.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set step $::env(ECO_STEP)
if {!($step eq "place" && $::env(CORNERS) eq "slow") && !($step eq "route" && $::env(CORNERS) eq "fast")} {
  error "route_eco: step '$step' at '$::env(CORNERS)'; place runs at slow, route at fast"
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

# GLOBAL ROUTE
# Detailed routing on the incremental guides stopped on thousands of pins that their guides do not reach,
# on nets that no step had touched. Every signal wire is removed and the whole top is routed globally
# again, as the flow's global route step does, and the flow's detailed route step follows.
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
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_slack "after, global route"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
utl::report "route_eco $step $::env(CORNERS): done"
