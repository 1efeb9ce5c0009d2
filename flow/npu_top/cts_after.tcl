# PORT BUDGETS
# The SDC is read again now that the trees exist, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock pins below a net, through the tree builder's buffers.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean arrival of the rising clock edge at the pins, in ps, at one corner.
proc mean_arrival {iterms clock corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} { continue }
    set sum [expr {$sum + [dict get $times $clock $corner]}]
    incr count
  }
  if {$count == 0} {
    set iterm [lindex $iterms 0]
    set pin [sta::find_pin [$iterm getName]]
    error "mean_arrival: no pin reached by $clock at $corner; [$iterm getName] has [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 0]"
  }
  return [expr {$sum / $count * 1e12}]
}

proc spread {iterms clock corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock $corner]} { lappend times [expr {[dict get $found $clock $corner] * 1e12}] }
  }
  return [list [::tcl::mathfunc::min {*}$times] [::tcl::mathfunc::max {*}$times]]
}

# Nets below a net, through the tree builder's buffers, that drive registers.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      incr registers
    }
  }
  if {$registers > 0} { lappend leaves $net }
  return $leaves
}

# LEAF WIRES
# The tree builder hangs sparse registers straight on a buffer of an upper level. In run route-top-seventh
# the far array tap's BUFx24 in the channel drove four egress link registers over a long M5 leaf wire,
# with a clock slew of 79.5 ps at TT against the 60 ps that sign-off allows, and three tile reset
# registers read 62 to 68 ps; the library's 320 ps limit, which the tree's own repair keeps, never
# flagged them. On M5 (19.3 ohm and 0.17 fF a micron), 80 um of wire adds about 21 ps of RC, so the
# registers of each tap that lie more than 80 um from their net's driver are put behind repeaters: those
# in one 80 um square of the die get one repeater at their centroid, or, where that lies farther than 80 um,
# one 80 um along the way, which is then judged again. A repeater roughly halves the wire that it splits,
# so the registers' arrival moves little, and the taps are balanced after it.
set leaf_limit 80.0
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[clock_nets_below [$output getNet]] }
      }
    }
  }
  return $nets
}
proc worst_clock_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
    }
  }
  return $worst
}
set axi_gate_net [[[$block findInst u_clock_root.u_axi_gate.u_icg] findITerm GCLK] getNet]
set leaf_roots [list [$block findNet clk_core_regs] [$block findNet clk_array_regs] [$block findNet clk_array_far_regs] \
  [$block findNet clk_root_regs] $axi_gate_net]
set leaf_sinks {}
foreach root $leaf_roots { lappend leaf_sinks {*}[tree_sinks $root] }
set slew_before [worst_clock_slew $leaf_sinks]
set queue {}
foreach root $leaf_roots { lappend queue {*}[clock_nets_below $root] }
set repeaters 0
while {[llength $queue] > 0 && $repeaters < 200} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]] > 0} { continue }
  lassign [inst_centre [[$net getFirstOutput] getInst]] driver_x driver_y
  set buckets [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} { continue }
    lassign [inst_centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_limit} { continue }
    dict lappend buckets "[expr {int(floor($x / $leaf_limit))}],[expr {int(floor($y / $leaf_limit))}]" $iterm
  }
  dict for {key iterms} $buckets {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [inst_centre [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $iterms]}]
      set y [expr {$y + $sink_y / [llength $iterms]}]
    }
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_limit} {
      set x [expr {$driver_x + ($x - $driver_x) * $leaf_limit / $distance}]
      set y [expr {$driver_y + ($y - $driver_y) * $leaf_limit / $distance}]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] \
      -location [list $x $y] -buffer_name clkrep_$repeaters -net_name clknet_rep_$repeaters
    # With one load pin, insert_buffer ignores -net and names the buffer and its net itself, so the repeater is
    # found as the new driver of the loads, and given its name.
    set new_net [[lindex $iterms 0] getNet]
    set repeater [[$new_net getFirstOutput] getInst]
    if {[[$repeater getMaster] getName] ne "BUFx6f_ASAP7_75t_L" || $new_net eq $net} {
      error "cts_after: insert_buffer put no repeater before [[lindex $iterms 0] getName]"
    }
    if {[$repeater getName] ne "clkrep_$repeaters"} { $repeater rename clkrep_$repeaters }
    lappend queue $new_net
    incr repeaters
  }
}
if {[llength $queue] > 0} {
  error "cts_after: leaf wires still over $leaf_limit um after $repeaters repeaters"
}
estimate_parasitics -placement
utl::report "cts_after: $repeaters clock repeaters for registers over [format %.0f $leaf_limit] um from their driver; worst register clock slew [format %.1f $slew_before] to [format %.1f [worst_clock_slew $leaf_sinks]] ps at SS, estimated"

# FORWARDED CLOCK PORTS
# Each port buffer joins the leaf of its tree whose driver lies nearest to it.
foreach entry $::clock_port_buffers {
  lassign $entry iterm root_name
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance; set chosen $leaf }
  }
  $iterm connect $chosen
  utl::report "cts_after: [[$iterm getInst] getName] joined [$chosen getName], [format %.1f [expr {$best / double($dbu)}]] um away"
}
estimate_parasitics -placement

# CLONED TAPS
source $::env(TOP_FLOW_DIR)/clock_eco.tcl
undo_tap_clones
estimate_parasitics -placement

# TILE TARGET
# The tiles' registers are clocked at the tile pin plus the routed tile's mean register insertion at SS,
# measured on its extracted wires (clock_insertion.tcl). The tile views give only the shortest and the
# longest clock path, whose midpoint (192.6 ps in the routed tile's slow view) lies 4.6 ps after
# the registers' mean (188.0 ps), so that a top balanced to the midpoint clocked its registers after the
# tiles' on average.
set insertion_file $::env(TILE_INSERTION)
set view [open $insertion_file]
set text [read $view]
close $view
if {![regexp -line {^slow\s+(\d+)\s+([0-9.]+)\s} $text -> tile_registers tile_insertion]} {
  error "cts_after: no slow corner in $insertion_file"
}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npu_tile"} { lappend tile_pins [$inst findITerm clk] }
}
set target [expr {[mean_arrival $tile_pins clk_core slow] + $tile_insertion}]
utl::report "cts_after: tile pins at [format %.1f [mean_arrival $tile_pins clk_core slow]] ps, tile insertion [format %.1f $tile_insertion] ps (mean of $tile_registers registers), target [format %.1f $target] ps at SS"

# BALANCE
# Each register tap is delayed by a chain of buffers at its root until its registers' mean arrival
# meets the target, within half a stage. The first stage gives the delay of one, the chain is then built
# to one stage short of the target and finished a stage at a time.
proc delay_tap {name net sinks clock target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set before [mean_arrival $sinks $clock slow]
  set mean $before
  set stages 0
  set step 0.0
  while {$stages < 60} {
    set count 1
    if {$stages == 1 && $step > 0} { set count [expr {max(1, int(($target - $mean) / $step) - 1)}] }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
        -buffer_name clkdelay_${name}_$stages -net_name clknet_delay_${name}_$stages
      incr stages
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $sinks $clock slow]
    if {$stages == 1} { set step [expr {$mean - $before}] }
    if {$mean >= $target - ($mean - $previous) / $count / 2.0} { break }
  }
  utl::report "cts_after: $name registers ([llength $sinks]) from [format %.1f $before] to [format %.1f $mean] ps at SS with $stages delay stages"
}

set axi_net [[[$block findInst u_clock_root.u_axi_gate.u_icg] findITerm GCLK] getNet]
set groups [list \
  core [$block findNet clk_core_regs] clk_core \
  array [$block findNet clk_array_regs] clk_core \
  array_far [$block findNet clk_array_far_regs] clk_core \
  axi $axi_net clk_axi \
  root [$block findNet clk_root_regs] clk_core]
foreach {name net clock} $groups {
  set sinks [tree_sinks $net]
  if {$name eq "root"} {
    set gate_pin [[$block findInst u_clock_root.u_array_gate.u_icg] findITerm CLK]
    set group_target [expr {([mean_arrival [list $gate_pin] clk_core slow] + $target) / 2.0}]
  } else {
    set group_target $target
  }
  delay_tap $name $net $sinks $clock $group_target
}
detailed_placement

# PORT REGISTER BRANCHES
# Nets of a clock tree below a net, through its buffers.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [output_of $inst]
      if {[$output getNet] ne "NULL"} { lappend nets {*}[tree_nets [$output getNet]] }
    }
  }
  return $nets
}

# Moves clock pins to the net of the core tree, within reach of them, on which the arrival at the
# probe pins comes nearest the target at SS.
proc balance_branch {name iterms probes target reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double($dbu) / [llength $iterms]}]
    set y [expr {$y + $inst_y / double($dbu) / [llength $iterms]}]
  }
  set before [mean_arrival $probes clk_core slow]
  set best_error [expr {abs($before - $target)}]
  set best_net [[lindex $iterms 0] getNet]
  set moved [lmap iterm $iterms { $iterm getInst }]
  # The delay chain is inserted at the tap buffer's output, so the tap's own net ends up below it.
  set tap_output [[output_of [$block findInst clkbuf_clk_core_regs]] getNet]
  foreach net [tree_nets $tap_output] {
    if {[llength [$net getBTerms]] > 0 || [lsearch -exact $moved [[$net getFirstOutput] getInst]] >= 0} { continue }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y) > $reach} { continue }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $probes clk_core slow] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $best_net
  }
  estimate_parasitics -placement
  utl::report "cts_after: $name on [$best_net getName], [format %.1f $before] to [format %.1f [mean_arrival $probes clk_core slow]] ps at SS against [format %.1f $target] ps"
}

# The stream registers, on the array tap, are those that meet the stream ports. The SoC times those
# ports against stream_clk, the ungated clock, so its port buffer and the lock synchronizer, which meets
# the pll_cfg_en port, are moved to the branch of the core registers' tree that clocks them with the
# stream registers' mean at SS. On the nearest leaf, the lock synchronizer was clocked 79 ps after that
# mean (run route-top-fourth).
set stream_registers {}
foreach iterm [tree_sinks [$block findNet clk_array_regs]] {
  if {[regexp {^u_(ingress_ifm|ingress_wgt|egress)\.} [[$iterm getInst] getName]]} {
    lappend stream_registers $iterm
  }
}
if {[llength $stream_registers] == 0} {
  error "cts_after: no stream registers on clk_array_regs"
}
set stream_target [mean_arrival $stream_registers clk_core slow]
set lock_sync_pins {}
foreach name {u_clock_root.u_lock_sync.first_stage u_clock_root.u_lock_sync.sync_out} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match "${name}*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend lock_sync_pins [$inst findITerm CLK]
      incr found
    }
  }
  if {$found != 1} { error "cts_after: expected one register $name, found $found" }
}
balance_branch "lock synchronizer" $lock_sync_pins $lock_sync_pins $stream_target 120.0
set stream_buffer [[[[$block findBTerm stream_clk] getNet] getFirstOutput] getInst]
balance_branch "stream_clk port buffer" [list [input_of $stream_buffer]] [list [output_of $stream_buffer]] \
  $stream_target 250.0

# CLOCK CELLS HELD
# Repair cloned the array tap's buffer onto five far registers, whose clock then skipped the tap's delay
# and arrived 140 ps early at FF (hold -71 ps at the tiles' rst_n pins). Cloning ignores held cells, so
# it is switched off from the tree on (grt_before.tcl for global routing).
# Global connection skips held cells, so the tree's cells get their supplies first. The parasitics are
# estimated again after it, or repair stops (EST-0104).
global_connect
estimate_parasitics -placement
set_dont_touch [get_cells -quiet {clkbuf_* clkdelay_* clkrep_* clkload* *.u_icg}]
set ::env(SKIP_GATE_CLONING) 1

# TIMING REPAIR
# With both corners loaded, the forwarded clocks take the slow latency at the fast corner too, and hold
# at the AXI ports reads 250 to 360 ps short. Sign-off times each corner alone; here the ports of both
# forwarded clocks are left out of hold repair only, and the timing ECO after the tree repairs them
# with one corner loaded (cts_eco.tcl).
repair_timing_helper -setup
set_false_path -hold -to [get_ports -quiet {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_false_path -hold -from [get_ports -quiet {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_false_path -hold -to [get_ports -quiet {ifm_in_ready wgt_in_ready ofm_out_data* ofm_out_valid}]
set_false_path -hold -from [get_ports -quiet {ifm_in_data* ifm_in_valid wgt_in_data* wgt_in_valid ofm_out_ready}]
repair_timing_helper -hold
detailed_placement
if {[undo_tap_clones] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK REPORT
foreach corner {slow fast} {
  lassign [spread $tile_pins clk_core $corner] low high
  utl::report "clock $corner: tile pins [format %.1f $low] to [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
  foreach {name net clock} $groups {
    set sinks [tree_sinks $net]
    lassign [spread $sinks $clock $corner] low high
    utl::report "clock $corner: $name registers mean [format %.1f [mean_arrival $sinks $clock $corner]] ps, [format %.1f $low] to [format %.1f $high] ps"
  }
}
