# Hold at the top's output ports, the last step of the top's routing.
#
# The route ECO's ports and final steps time the forwarded-clock ports with both corners loaded, and so count
# the port delays from the port clock's buffer (route_eco.tcl). That model leaves out the wire from the
# buffer to the clock port and reads the stream outputs far from sign-off's figures. This step loads one
# corner alone and reads the functional SDC as written, so that each forwarded clock takes that corner's own
# latency up to its port, as sign-off takes it; on the flow's extraction of the routed database it gives
# sign-off's slacks to the hundredth of a picosecond (run route-top-port-hold).
#
# PORT_HOLD_ACTION = repair (CORNERS = fast): each output port whose functional hold slack at FF is under
# PORT_HOLD_MARGIN gets BUFx2 delay cells ahead of its port buffer, and new cells are placed with every other
# cell locked. The nets whose pins changed are routed again globally, and the top is routed again in detail
# along the global routes, as the route ECO's steps route it: a detailed route of a routed top loaded in a
# new session routes every net again whether its wires are kept or not (with them kept, its first pass met
# 300,000 violations). The ports are then timed on the new wires; a port still under the margin gets another
# cell, and the router, now incremental, routes only the changed nets, up to three rounds. Nothing routes the
# top after this step, so no later route can undo its repair.
# PORT_HOLD_ACTION = check (CORNERS = fast, typ or slow): functional hold at every port, and setup at every
# output port, at the loaded corner. A port under zero stops the build.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/grt_before.tcl

set action $::env(PORT_HOLD_ACTION)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "port_hold: one corner at a time, not '$corner'" }
if {$action eq "repair" && $corner ne "fast"} { error "port_hold: repair runs at fast, not $corner" }
if {$action ni {repair check}} { error "port_hold: action '$action'" }
set margin $::env(PORT_HOLD_MARGIN)
set label "port_hold $action $corner"

set empty_sdc $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUT)_$corner\_empty.sdc
set out [open $empty_sdc w]
puts $out "# empty: port_hold.tcl reads the SDC after the extraction"
close $out
load_design $::env(PORT_HOLD_IN).odb [file tail $empty_sdc]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Wires extracted as sign-off extracts them, then the functional SDC with the tree marked as built.
set sdc_read 0
proc time_ports {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUT)_$::corner.spef
  write_spef $spef
  read_spef $spef
  if {!$::sdc_read} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set ::sdc_read 1
  }
}

# Worst slack at each port of a direction, as {name slack} sorted by slack.
proc port_slacks {direction delay} {
  set ports [expr {$direction eq "output" ? [all_outputs] : [all_inputs]}]
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} { continue }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack > 1e6} { continue }
    lappend slacks [list $name $slack]
  }
  return [lsort -real -index 1 $slacks]
}

proc report_ports {title slacks count} {
  utl::report "$::label: $title, [llength $slacks] ports, worst first (ps):"
  foreach entry [lrange $slacks 0 [expr {$count - 1}]] {
    utl::report [format "  %-24s %8.2f" {*}$entry]
  }
}

time_ports

# REPAIR
if {$action eq "repair"} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_port_hold_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_port_hold.log]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 1} {1} {incr round} {
    set short {}
    foreach entry [port_slacks output min] {
      if {[lindex $entry 1] < $margin} { lappend short $entry }
    }
    report_ports "round $round, output ports under the $margin ps margin at FF" $short 100
    if {[llength $short] == 0} { break }
    if {$round > 3} { error "$label: [llength $short] output ports still under the margin after three rounds" }

    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    # The loaded routes register a router callback, which crashes on the first new cell unless an
    # incremental route is open (route_eco.tcl).
    global_route -start_incremental
    foreach entry $short {
      lassign $entry name slack
      set port_net [[$block findBTerm $name] getNet]
      set driver [$port_net getFirstOutput]
      if {$driver eq "NULL"} { error "$label: port $name has no driver" }
      set port_buffer [$driver getInst]
      if {![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "$label: port $name is driven by [$port_buffer getName] ([[$port_buffer getMaster] getName]), not a port buffer"
      }
      set input [$port_buffer findITerm A]
      set net [$input getNet]
      # A BUFx2 and its short wire add about 15 ps at FF; the rounds mend any shortfall.
      set count [expr {int(ceil(($margin - $slack) / 12.0))}]
      lassign [$port_buffer getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [sta::find_pin [$input getName]] \
          -location $location -buffer_name port_hold_$added -net_name port_hold_net_$added
        $net setDoNotTouch $held
        # With one load pin, insert_buffer names the buffer itself (port_hold_ and a number), so it is found as
        # the new driver. It is not renamed: after the first detailed route of the session the router follows
        # each new cell by the name that it was made with (DRT-0297 on a renamed one).
        set buffer [[[$input getNet] getFirstOutput] getInst]
        if {$buffer eq $port_buffer || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R" || [dict exists $before [$buffer getName]]} {
          error "$label: no delay cell before [$port_buffer getName]"
        }
        incr added
      }
      utl::report [format "$label: %s at %.2f ps, %d BUFx2 before %s" $name $slack $count [$port_buffer getName]]
    }

    # New cells are placed; every other placed cell is locked meanwhile.
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of the nets whose pins were added or moved are removed, so that they are routed again whole.
    set torn 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] &&
          [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr torn
        }
      }
    }
    utl::report "$label: round $round, wires of $torn nets removed"
    global_route -end_incremental
    # The first round routes the top again along the global routes; a later round's route in the same session
    # is incremental and routes only the nets whose wires were removed.
    if {$round == 1} {
      set removed 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr removed
        }
      }
      utl::report "$label: round $round, wires of all $removed routed signal nets removed"
    }
    detailed_route {*}$route_args -verbose 1
    if {![design_is_routed]} { error "$label: nets left unrouted" }
    # Written before the extraction, which drops the router's minimum-area patches (route_eco.tcl).
    orfs_write_db $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUT).odb
    time_ports
  }
  if {$added == 0} {
    orfs_write_db $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUT).odb
  }
  utl::report "$label: $added delay cells added"
}

# CHECK
# The repair's result at FF, or the written database at the loaded corner.
set failed 0
set holds [port_slacks output min]
report_ports "functional hold at the output ports" $holds 10
set inputs [port_slacks input min]
report_ports "functional hold at the input ports" $inputs 5
foreach entry [concat $holds $inputs] {
  if {[lindex $entry 1] < 0.0} { incr failed }
}
set setups [port_slacks output max]
report_ports "functional setup at the output ports" $setups 5
foreach entry $setups {
  if {[lindex $entry 1] < 0.0} { incr failed }
}
if {[llength $holds] == 0 || [llength $inputs] == 0 || [llength $setups] == 0} {
  error "$label: no timed ports"
}
if {$failed > 0} { error "$label: $failed port checks under zero" }
utl::report "$label: done"
