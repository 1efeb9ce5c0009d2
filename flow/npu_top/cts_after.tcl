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
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} { continue }
    set sum [expr {$sum + [dict get $times $clock $corner]}]
    incr count
  }
  if {$count == 0} { error "mean_arrival: no pin reached by $clock at $corner" }
  return [expr {$sum / $count * 1e12}]
}

proc spread {iterms clock corner} {
  set times {}
  foreach iterm $iterms {
    set pin [sta::find_pin [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock $corner]} { lappend times [expr {[dict get $found $clock $corner] * 1e12}] }
  }
  return [list [::tcl::mathfunc::min {*}$times] [::tcl::mathfunc::max {*}$times]]
}

# TILE TARGET
# The tiles' registers are clocked at the tile pin plus the tile's own insertion, midway between the
# shortest and the longest clock path that the tile's slow view states.
set view [open $::env(TILE_LIB_SLOW)]
set text [read $view]
close $view
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "cts_after: no $kind in $::env(TILE_LIB_SLOW)"
  }
  lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npu_tile"} { lappend tile_pins [$inst findITerm clk] }
}
set target [expr {[mean_arrival $tile_pins clk_core slow] + $tile_insertion}]
utl::report "cts_after: tile pins at [format %.1f [mean_arrival $tile_pins clk_core slow]] ps, tile insertion [format %.1f $tile_insertion] ps, target [format %.1f $target] ps at SS"

# BALANCE
# Each register tap is delayed by a chain of buffers at its root until its registers' mean arrival
# meets the target, within half a stage.
set axi_net [[[$block findInst u_clock_root.u_axi_gate.u_icg] findITerm GCLK] getNet]
set groups [list \
  core [$block findNet clk_core_regs] clk_core \
  array [$block findNet clk_array_regs] clk_core \
  axi $axi_net clk_axi]
foreach {name net clock} $groups {
  set sinks [tree_sinks $net]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set before [mean_arrival $sinks $clock slow]
  set mean $before
  set stages 0
  set root $net
  while {$stages < 40} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_${name}_$stages -net_name clknet_delay_${name}_$stages
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $sinks $clock slow]
    incr stages
    if {$mean >= $target - ($mean - $previous) / 2.0} { break }
  }
  utl::report "cts_after: $name registers ([llength $sinks]) from [format %.1f $before] to [format %.1f $mean] ps at SS with $stages delay stages"
}
detailed_placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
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
