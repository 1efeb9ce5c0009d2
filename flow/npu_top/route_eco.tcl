# The clock step balances the clock taps and the port-facing registers on extracted wires and routes the
# top again. The place step then loads the slow corner alone, as sign-off does, and repairs setup, keeping
# the buffers that hold repair put in, then hold. The route step loads both corners, so that its hold repair
# sees the setup cost at SS, and leaves the ports of the forwarded clocks out, since with both corners
# loaded their latency mixes the corners (hold at the AXI ports read up to 390 ps short). The ports step
# repairs those, with each port's delays counted from its port buffer. The shift step then repairs hold at the
# stream inputs in the shift mode, with the functional mode's setup slack at each port kept in view. Each step
# tears only the wires that its changes leave wrong; the clock, route, ports and shift steps then route the top
# in detail along the global routes that every other net keeps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/grt_before.tcl

set mode func
if {$::env(ECO_STEP) eq "shift"} { set mode shift }
# The stream inputs, whose setup slack at SS in the functional mode the ports step writes for the shift step.
set stream_input_names {ifm_in_data* ifm_in_valid wgt_in_data* wgt_in_valid ofm_out_ready}
set stream_slack_file $::env(RESULTS_DIR)/5_route_eco_stream_setup.txt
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
  utl::report "route_eco $::mode $::env(CORNERS) $label: worst slack, setup then hold"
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
# The shift mode's test_mode is held at its loads, not at the port (shift_mode.tcl).
source $::env(TOP_FLOW_DIR)/shift_mode.tcl
if {$mode eq "shift"} {
  set sdc [shift_mode_sdc $sdc $::env(RESULTS_DIR)/$::env(ECO_OUT)_shift.sdc "route_eco shift $::env(CORNERS)"]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The mode's SDC holds scan_en, and OpenSTA then drops the scan flops' checks that the kit's Liberty
# conditions on SE (D checks when SE is high, SI checks when it is low). Sign-off judges both in either
# mode (its first run on the top failed hold at D in the shift mode and at SI in the functional mode), so
# the enable is left free here.
unset_case_analysis [get_ports scan_en]
set forwarded_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                                 s_axi_araddr* s_axi_arvalid s_axi_rready ifm_in_data* ifm_in_valid wgt_in_data*
                                 wgt_in_valid ofm_out_ready}]
set forwarded_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                                  s_axi_rresp* s_axi_rvalid irq ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid}]
if {$::env(ECO_STEP) eq "route"} {
  set_false_path -hold -from $forwarded_inputs
  set_false_path -hold -to $forwarded_outputs
}

# FORWARDED CLOCK PORTS
# The ports step repairs hold at the forwarded clocks' ports alone. Each port clock branches from the
# registers' at the clock root, so the 5% OCV works on some 700 ps of each path, and the stream inputs
# need about 40 ps of delay at FF on paths that leave little setup margin at SS: repaired at FF alone, hold
# buffers on ofm_out_ready cost 62 ps of setup at SS. Both corners are therefore loaded, so that the repair
# sees the setup cost. With both loaded a generated clock takes the slow latency at FF too, so the port
# delays count here from each forwarded clock's port buffer, whose arrival OpenSTA takes at each corner.
# The final step repairs what sign-off still found after the shift step, with the same port model, and
# repairs hold everywhere.
if {$::env(ECO_STEP) in {ports final}} {
  if {$::env(ECO_STEP) eq "ports"} {
    set internal [concat [all_registers] [get_cells -filter "ref_name == npu_tile" *]]
    set_false_path -hold -from $internal -to $internal
  }
  # The stream outputs' hold is repaired to 10 ps more than the margin: counted from the port buffer, this step read
  # the ofm_out_data outputs above its 5 ps margin, and sign-off read them at -2.7 ps at FF (run route-top-eighth).
  foreach {port clock forwarded inputs outputs budget_in budget_out hold_out} [list \
      stream_clk clk_core clk_core_fwd $stream_input_names \
      {ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid} 455 410 10 \
      s_axi_aclk clk_axi clk_axi_fwd {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                                       s_axi_araddr* s_axi_arvalid s_axi_rready} \
      {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq} \
      730 730 0] {
    set driver [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [$driver getFirstOutput]
    if {$driver eq "NULL"} { error "route_eco: port $port has no driver" }
    set reference [sta::find_pin [$driver getName]]
    unset_input_delay -clock $forwarded [get_ports $inputs]
    unset_output_delay -clock $forwarded [get_ports $outputs]
    set_input_delay -clock $clock -reference_pin $reference -max $budget_in [get_ports $inputs]
    set_input_delay -clock $clock -reference_pin $reference -min 0 -add_delay [get_ports $inputs]
    set_output_delay -clock $clock -reference_pin $reference -max $budget_out [get_ports $outputs]
    set_output_delay -clock $clock -reference_pin $reference -min [expr {-$hold_out}] -add_delay [get_ports $outputs]
  }
}

# HOLD FROM THE TILES' OUTPUTS
# The tile's timing view has one clock-to-output table for early and late paths, so the top reads hold from a
# tile output kinder than flat timing does: from u_tile_r0c0/act_w_in_credit the view gives 294.5 ps at SS
# where the tile's own cells give 278.7 ps, and flat timing read -0.27 ps of hold at SS on a path that the
# top's run read at +16.3 ps (run route-top-ninth). The route step therefore repairs hold at the top's
# registers that tile outputs reach with 20 ps more than the SDC's 8 ps of hold uncertainty.
set tile_output_hold_uncertainty 28.0
if {$::env(ECO_STEP) eq "route"} {
  set tile_outputs {}
  foreach tile [get_cells -filter "ref_name == npu_tile" *] {
    lappend tile_outputs {*}[get_pins -of_objects $tile -filter "direction == output"]
  }
  set clock_pins {}
  foreach path [find_timing_paths -from $tile_outputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} { continue }
    set inst [get_cells -of_objects $end]
    if {[get_property $inst ref_name] eq "npu_tile"} { continue }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} { lappend clock_pins [get_full_name $clock_pin] }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} { error "route_eco: no top register behind the tiles' outputs" }
  set_clock_uncertainty -hold $tile_output_hold_uncertainty [get_pins $clock_pins]
  utl::report "route_eco $::env(ECO_STEP): hold uncertainty [format %.1f $tile_output_hold_uncertainty] ps at [llength $clock_pins] registers behind the tiles' outputs"
}

# The uncertainty also charges every path from a port into those registers: in the tenth build the route step
# put three hold buffers (103 ps at SS) on the ofm_out_ready branch into u_egress.reserved, and setup there
# missed by 26.7 ps at sign-off. The final step takes the cause itself instead, an early derate on the tiles'
# own arcs. The view's nominal 310 ps against the cells' 293.4 ps is a ratio of 0.946, so the SDC's 0.95
# becomes 0.95 x 0.946 = 0.899 there, and 0.88 leaves about 6 ps on that arc.
set tile_early_derate 0.88
if {$::env(ECO_STEP) eq "final"} {
  set tiles [get_cells -filter "ref_name == npu_tile" *]
  if {[llength $tiles] != 8} { error "route_eco: [llength $tiles] tiles found, 8 expected" }
  set_timing_derate -early -cell_delay $tile_early_derate $tiles
  utl::report "route_eco final: early cell derate $tile_early_derate on the 8 tiles' arcs"
}

# SHIFT-MODE HOLD AT THE STREAM INPUTS
# In the shift mode the stream inputs count from the scan clock's mean register arrival, with OCV on both clock
# paths and no common path given back, and they missed hold by up to 11.5 ps at SS, 6.3 at TT and 4.1 at FF,
# which the functional repair does not see (run route-top-eighth). The hold buffers that mend them lie on
# paths that are tight in the functional mode at SS, so each port's maximum input delay is raised until its
# setup slack in this mode equals the functional one that the ports step wrote, and the repair, which keeps
# setup slack above its margin, then spends no more than that. Only these paths are repaired here.
if {$::env(ECO_STEP) eq "shift"} {
  if {![file readable $stream_slack_file]} { error "route_eco shift: no functional setup slacks in $stream_slack_file" }
  set functional [dict create]
  set in [open $stream_slack_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name slack]} {
      dict set functional $name $slack
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      error "route_eco shift: unparsed line '$line' in $stream_slack_file"
    }
  }
  close $in
  set stream_inputs [get_ports $stream_input_names]
  set others {}
  foreach port [all_inputs] {
    if {[lsearch -exact $stream_inputs $port] < 0} { lappend others $port }
  }
  set internal [concat [all_registers] [get_cells -filter "ref_name == npu_tile" *]]
  set_false_path -hold -from $internal
  set_false_path -hold -from $others
  set_false_path -hold -to [all_outputs]
  set raised 0
  foreach port $stream_inputs {
    set name [get_full_name $port]
    if {![dict exists $functional $name]} { error "route_eco shift: no functional setup slack for $name" }
    set paths [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} { error "route_eco shift: no setup path from $name" }
    set slack [get_property [lindex $paths 0] slack]
    set delay [expr {$::shift_port_budget + $slack - [dict get $functional $name]}]
    set_input_delay {*}$::scan_outside -max $delay $port
    incr raised
  }
  utl::report "route_eco shift: maximum input delay of $raised stream inputs set to their functional setup slack at SS"
}
report_slack before

# SLEW
# Drivers of pins over their slew limit at a loaded corner are sized up in place: the channel repeaters of
# the scan returns and a few link inputs missed by up to 20% (run route-top-fifth). A driver that is already
# the largest buffer gets a second one of its kind (final step only): a repeater at the loads' centroid for all
# of them where that lies over 20 um away, else one for the eastern half: a BUFx16f with 82 loads left 18 of them
# up to 14 ps over the 320 ps limit at FF in the ninth build. Returns the number of cells sized or added.
proc repair_slew {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set sized 0
  set split_nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
      set master [[$inst getMaster] getName]
      set bigger ""
      if {[regexp {^BUFx(\d+)(f?)_(.*)$} $master -> size fast flavor]} {
        foreach next {4f 6f 8 10 12f 16f} {
          if {[regexp {^(\d+)} $next -> number] && $number > $size} {
            set bigger [[ord::get_db] findMaster BUFx${next}_$flavor]
            if {$bigger ne "NULL"} { break }
          }
        }
      } elseif {[regexp {^(.*)x(\d+)(_.*)$} $master -> head size tail]} {
        for {set next [expr {$size + 1}]} {$next <= 4} {incr next} {
          set bigger [[ord::get_db] findMaster ${head}x$next$tail]
          if {$bigger ne "NULL"} { break }
        }
      }
      if {$bigger eq "" || $bigger eq "NULL"} {
        set output [$inst findITerm Y]
        if {$label ne "final" || ![string match BUF* $master] || $output eq "NULL" || [$output getNet] eq "NULL"} {
          utl::report "route_eco $label: no larger cell than $master for [$inst getName]"
          continue
        }
        set net [$output getNet]
        if {[lsearch -exact $split_nets [$net getName]] >= 0} { continue }
        lappend split_nets [$net getName]
        lassign [$inst getLocation] driver_x driver_y
        set loads {}
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          lappend loads $iterm
          lassign [[$iterm getInst] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        set index [llength $split_nets]
        if {$distance > 20.0} {
          # The loads lie together away from the driver: one repeater at their centroid takes them all, and
          # the driver's net becomes one long wire to one input.
          set moved $loads
        } else {
          # The loads lie around the driver: the half farther east goes to a second buffer at its centroid.
          set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
          set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $entry 0 }]
          set x 0.0
          set y 0.0
          foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x / double([llength $moved])}]
            set y [expr {$y + $load_y / double([llength $moved])}]
          }
        }
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[llength $moved] == [llength $loads]} {
          # Every load moves: the repeater takes the whole net. Named by its load pins instead, a net with one
          # load, a tile's rst_n pin, stopped the resizer with RSZ-3017 (run route-top-clones). A held channel
          # net (channel_nets.tcl) is released for the insertion, and the net and its new repeater are held.
          set held_net [$net isDoNotTouch]
          set held_driver [$inst isDoNotTouch]
          $net setDoNotTouch 0
          $inst setDoNotTouch 0
          insert_buffer -buffer_cell $master -net [$net getName] -location $location \
            -buffer_name slewsplit_$index -net_name slewnet_$index
          $net setDoNotTouch $held_net
          $inst setDoNotTouch $held_driver
          set repeater_output [[[lindex $moved 0] getNet] getFirstOutput]
          if {$repeater_output eq "NULL" || [$repeater_output getInst] eq $inst} {
            error "route_eco $label: no repeater on [$net getName]"
          }
          set repeater [$repeater_output getInst]
          $repeater setDoNotTouch $held_net
          [[$repeater findITerm Y] getNet] setDoNotTouch $held_net
        } else {
          insert_buffer -buffer_cell $master -net [$net getName] -location $location \
            -load_pins [lmap iterm $moved { sta::find_pin [$iterm getName] }] \
            -buffer_name slewsplit_$index -net_name slewnet_$index
        }
        # The pins moved to the new net are not judged again in this call.
        foreach iterm $moved { lappend split_nets [[$iterm getNet] getName] }
        utl::report "route_eco $label: [$net getName] of [$inst getName] ($master), [format %.1f $distance] um from its loads' centroid: [llength $moved] of [llength $loads] loads moved to a second $master at ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]]) for $name"
        incr sized
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $bigger
      $inst setDoNotTouch $held
      $inst setPlacementStatus PLACED
      utl::report "route_eco $label: [$inst getName] $master to [$bigger getName] for $name"
      incr sized
    }
  }
  return $sized
}

# REPAIR
# Cells as they stand, so that the placement of those that the repair leaves alone is kept.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set step $::env(ECO_STEP)
if {!($step in {place clock} && $::env(CORNERS) eq "slow") && !($step in {route ports shift final} && $::env(CORNERS) eq "slow fast")} {
  error "route_eco: step '$step' at '$::env(CORNERS)'; place and clock run at slow, route, ports, shift and final at slow and fast"
}
remove_fillers

# The loaded routes register a router callback, which crashes on the first resized cell (GlobalRouter::
# addDirtyNet) unless an incremental route is open.
global_route -start_incremental
if {$step eq "place"} {
  set sized [repair_slew place]
  utl::report "route_eco place: $sized drivers sized up for slew"

  # Rebuffering builds its trees from the open global routes and stops on a net whose route reaches only
  # some of its pins (RSZ-0074), so setup is repaired by sizing and pin swaps alone.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -verbose
}
if {$step eq "final"} {
  set sized [repair_slew final]
  utl::report "route_eco final: $sized cells sized up or added for slew"
  estimate

  # Hold buffers on setup paths
  # A hold buffer on a path that misses setup at SS is taken out where every path through it keeps the hold
  # margin and 3 ps more at both corners without it. Only buffers that hold repair named are judged, and
  # each is judged again after the removals before it.
  set hold_buffers {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} { continue }
      set inst [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]]} {
        lappend hold_buffers [get_full_name $inst]
      }
    }
  }
  set hold_buffers [lsort -unique $hold_buffers]
  set removed_holds 0
  foreach name $hold_buffers {
    set keep 0
    foreach corner $::env(CORNERS) {
      set hold_paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $corner -group_path_count 1]
      if {[llength $hold_paths] == 0} { continue }
      set hold_path [lindex $hold_paths 0]
      set arrival_in ""
      set delay ""
      foreach hold_point [get_property $hold_path points] {
        set hold_pin [get_full_name [get_property $hold_point pin]]
        if {$hold_pin eq "$name/A"} { set arrival_in [get_property $hold_point arrival] }
        if {$hold_pin eq "$name/Y" && $arrival_in ne ""} { set delay [expr {[get_property $hold_point arrival] - $arrival_in}] }
      }
      if {$delay eq "" || [get_property $hold_path slack] - $delay < $::env(ECO_HOLD_MARGIN) + 3.0} {
        set keep 1
        break
      }
    }
    if {$keep} { continue }
    set db_inst [$block findInst $name]
    set input_net [[$db_inst findITerm A] getNet]
    set output_net [[$db_inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} { continue }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach load $loads { $load disconnect }
    $db_inst setDoNotTouch 0
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $output_net
    foreach load $loads { $load connect $input_net }
    incr removed_holds
  }
  utl::report "route_eco final: $removed_holds of [llength $hold_buffers] hold buffers taken off paths under the setup margin at SS"
  estimate
  # Setup by sizing and pin swaps alone, as in the place step.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -verbose
}
# Hold repair keeps setup slack above the setup margin, so that no hold buffer makes a setup miss.
if {$step in {place route ports shift final}} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 10 \
    -verbose
}

# CLOCK TAPS
# The clock tree step balances each register tap to the tiles' registers on estimated wires. Routed and
# extracted, the stream registers on the array tap met that target, but the core and AXI taps came about
# 100 ps late, which cost 105 ps on the sequencer's paths into the egress and put the core reset
# synchronizer 98 ps after the port registers' mean (run route-top-fifth). The clock step therefore takes
# stages off both delay chains until the core registers meet the stream registers' extracted mean; the
# AXI chain loses as many, so that the paths between the two clocks keep their margins. It then moves the
# lock synchronizer and the stream_clk port buffer to the nets of the core tree on which their extracted
# arrivals meet the stream registers' mean, the synchronizer on a net whose clock slew stays within 40 ps
# at SS. Each candidate net is judged by the change that estimated wires give, added to the extracted
# arrival.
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
  proc clock_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
      }
    }
    return $worst
  }
  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "route_eco: [$inst getName] has no output"
  }
  proc sta_pins {iterms} { lmap iterm $iterms { sta::find_pin [$iterm getName] } }

  # Register clock pins and nets below a net, through the tree's buffers.
  proc tree_below {net} {
    set sinks {}
    set nets [list $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[output_of $inst] getNet]
        if {$output ne "NULL"} {
          lassign [tree_below $output] more_sinks more_nets
          lappend sinks {*}$more_sinks
          lappend nets {*}$more_nets
        }
      } else {
        lappend sinks $iterm
      }
    }
    return [list $sinks $nets]
  }

  # Delay chain buffers from the tap's output, nearest first.
  proc delay_chain {net prefix} {
    set chain {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $prefix* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
      }
      if {$next eq ""} { return $chain }
      lappend chain $next
      set net [[output_of $next] getNet]
    }
  }

  # Stages whose output feeds only the next stage are taken out, nearest the tap first.
  proc remove_stages {chain count} {
    set removed 0
    foreach buffer $chain {
      if {$removed == $count} { break }
      set input [[$buffer findITerm A] getNet]
      set output [[output_of $buffer] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [$output getBTerms]] > 0} { continue }
      set load [lindex $loads 0]
      set next [$load getInst]
      set held [$next isDoNotTouch]
      $next setDoNotTouch 0
      $load disconnect
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $load connect $input
      $next setDoNotTouch $held
      incr removed
    }
    return $removed
  }

  # Register clock slew
  # Sign-off holds register clock pins to 60 ps of slew at TT. In run route-top-seventh seven pins of the far
  # array tap read 62 to 80 ps after routing, where the clock tree database had estimated every register clock pin
  # under 45 ps at SS; wire slew changes little between SS and TT (the lock synchronizer's leaf read 71 ps at SS and
  # 67.6 ps at TT in run route-top-fifth). So every register clock pin over 50 ps at SS on the extracted wires gets
  # a repeater beside it, one for the pins of a net that lie within one 40 um square of the die, and the nets are
  # routed again below. A register's arrival moves by the repeater less the wire that it saves.
  set slow_pins {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    set pin [sta::find_pin [$clock_pin getName]]
    set slew 0.0
    foreach edge {rise fall} { set slew [expr {max($slew, [get_property $pin slew_max_$edge])}] }
    if {$slew > 50.0} { dict lappend slow_pins [[$clock_pin getNet] getName] $clock_pin }
  }
  set repeaters 0
  dict for {net_name iterms} $slow_pins {
    set buckets [dict create]
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set x [expr {$x / double([$block getDbUnitsPerMicron])}]
      set y [expr {$y / double([$block getDbUnitsPerMicron])}]
      dict lappend buckets "[expr {int(floor($x / 40.0))}],[expr {int(floor($y / 40.0))}]" [list $iterm $x $y]
    }
    dict for {key members} $buckets {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
      set loads [lmap member $members { lindex $member 0 }]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net_name -load_pins [lmap iterm $loads { sta::find_pin [$iterm getName] }] \
        -location [list $x $y] -buffer_name clkrep_route_$repeaters -net_name clknet_rep_route_$repeaters
      # With one load pin, insert_buffer names the buffer itself, so the repeater is found as the loads' new driver.
      set repeater [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
      if {[[$repeater getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
        error "route_eco clock: insert_buffer put no repeater before [[lindex $loads 0] getName]"
      }
      if {[$repeater getName] ne "clkrep_route_$repeaters"} { $repeater rename clkrep_route_$repeaters }
      $repeater setDoNotTouch 1
      utl::report "route_eco clock: clkrep_route_$repeaters on $net_name for [llength $loads] registers at ([format %.1f $x], [format %.1f $y])"
      incr repeaters
    }
  }
  utl::report "route_eco clock: $repeaters repeaters for register clock pins over 50 ps at SS"

  # Extracted arrivals
  set core_root [[output_of [$block findInst clkbuf_clk_core_regs]] getNet]
  set axi_root [[output_of [$block findInst u_clock_root.u_axi_gate.u_icg]] getNet]
  set stream_pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_(ingress_ifm|ingress_wgt|egress)\.} [$inst getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend stream_pins [sta::find_pin [$clock_pin getName]] }
  }
  set core_pins {}
  foreach iterm [lindex [tree_below $core_root] 0] {
    if {![string match u_clock_root.u_lock_sync* [[$iterm getInst] getName]]} { lappend core_pins $iterm }
  }
  set core_pins [sta_pins $core_pins]
  set lock_iterms {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_root.u_lock_sync.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend lock_iterms [$inst findITerm CLK]
    }
  }
  if {[llength $lock_iterms] != 2} { error "route_eco: expected two lock synchronizer registers, found [llength $lock_iterms]" }
  set lock_pins [sta_pins $lock_iterms]
  set port_buffer [[[[$block findBTerm stream_clk] getNet] getFirstOutput] getInst]
  set port_input [$port_buffer findITerm A]
  set port_probe [sta_pins [list [output_of $port_buffer]]]
  set target [clock_mean $stream_pins]
  set core_extracted [clock_mean $core_pins]
  set lock_extracted [clock_mean $lock_pins]
  set port_extracted [clock_mean $port_probe]
  set core_chain [delay_chain $core_root clkdelay_core_]
  set axi_chain [delay_chain $axi_root clkdelay_axi_]
  set middle [lindex $core_chain [expr {[llength $core_chain] / 2}]]
  set stage [expr {[clock_mean [sta_pins [list [output_of $middle]]]] - [clock_mean [sta_pins [list [$middle findITerm A]]]]}]
  utl::report "route_eco clock: stream registers [format %.1f $target] ps, core registers [format %.1f $core_extracted] ps, lock synchronizer [format %.1f $lock_extracted] ps, stream_clk port buffer [format %.1f $port_extracted] ps at SS; core chain [llength $core_chain] stages of [format %.1f $stage] ps, AXI chain [llength $axi_chain]"

  # Estimated arrivals before the change
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set core_estimated [clock_mean $core_pins]
  set lock_estimated [clock_mean $lock_pins]
  set port_estimated [clock_mean $port_probe]

  # Chains
  set count [expr {int(round(($core_extracted - $target) / $stage))}]
  if {$count > 0} {
    set core_removed [remove_stages $core_chain $count]
    set axi_removed [remove_stages $axi_chain $core_removed]
    estimate_parasitics -placement
    set core_expected [expr {$core_extracted + [clock_mean $core_pins] - $core_estimated}]
    utl::report "route_eco clock: $core_removed core and $axi_removed AXI delay stages removed, core registers [format %.1f $core_extracted] ps to [format %.1f $core_expected] ps expected"
  }

  # Candidate nets of the core tree
  set candidates {}
  foreach net [lindex [tree_below $core_root] 1] {
    if {[llength [$net getBTerms]] == 0} { lappend candidates $net }
  }

  # Lock synchronizer
  set x 0.0
  set y 0.0
  foreach iterm $lock_iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / 2.0}]
    set y [expr {$y + $inst_y / 2.0}]
  }
  set reach [expr {120.0 * [$block getDbUnitsPerMicron]}]
  set lock_net [[lindex $lock_iterms 0] getNet]
  set best_net $lock_net
  set best_error ""
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $lock_iterms $driver] >= 0} { continue }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} { continue }
    foreach iterm $lock_iterms {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set arrival [expr {$lock_extracted + [clock_mean $lock_pins] - $lock_estimated}]
    set slew [clock_slew $lock_pins]
    if {$slew > 40.0} { continue }
    if {$best_error eq "" || abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_net $net
      set best_arrival $arrival
      set best_slew $slew
    }
  }
  foreach iterm $lock_iterms {
    $iterm disconnect
    $iterm connect $best_net
  }
  if {$best_error eq ""} { error "route_eco clock: no net of the core tree within reach gives the lock synchronizer a slew of 40 ps" }
  utl::report "route_eco clock: lock synchronizer on [$best_net getName], [format %.1f $lock_extracted] ps to [format %.1f $best_arrival] ps expected, slew [format %.1f $best_slew] ps estimated"

  # Stream_clk port buffer
  # A later port clock costs the stream inputs setup at SS, which no later repair can win back, so the
  # buffer goes no later than 2 ps after the stream registers' mean.
  set best_net [$port_input getNet]
  set best_error ""
  foreach net $candidates {
    $port_input disconnect
    $port_input connect $net
    estimate_parasitics -placement
    set arrival [expr {$port_extracted + [clock_mean $port_probe] - $port_estimated}]
    if {$arrival > $target + 2.0} { continue }
    if {$best_error eq "" || abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_net $net
      set best_arrival $arrival
    }
  }
  $port_input disconnect
  $port_input connect $best_net
  if {$best_error eq ""} { error "route_eco clock: no net of the core tree brings the stream_clk port buffer within 2 ps of the stream registers" }
  utl::report "route_eco clock: stream_clk port buffer on [$best_net getName], [format %.1f $port_extracted] ps to [format %.1f $best_arrival] ps expected, against the stream registers' [format %.1f $target] ps at SS"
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
# The ports step writes the stream inputs' functional setup slack at SS for the shift step.
if {$step eq "ports"} {
  set out [open $stream_slack_file.new w]
  puts $out "# route_eco.tcl, ports step: worst setup slack at SS from each stream input in the functional mode, ps"
  foreach port [get_ports $stream_input_names] {
    set paths [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1]
    if {[llength $paths] == 0} { error "route_eco ports: no setup path from [get_full_name $port]" }
    puts $out "[get_full_name $port] [format %.2f [get_property [lindex $paths 0] slack]]"
  }
  close $out
  file rename -force $stream_slack_file.new $stream_slack_file
}
utl::report "route_eco $step $::env(CORNERS): done"
