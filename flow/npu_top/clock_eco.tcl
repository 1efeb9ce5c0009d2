# Clock ECO on the globally routed top, ahead of detailed routing.
#
# The tree step cloned the array tap's buffer onto the registers that drive the far tiles' resets, through
# twelve wire buffers from the array gate, so those registers missed the tap's delay chain: after global
# routing their setup read -43 ps and hold at the tiles' rst_n pins -71 ps. Each register of a cloned tap
# joins the nearest leaf of its tap's own tree, and the clone and its wire buffers are removed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Nets below a net, through buffers, that drive registers.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend leaves {*}[tree_leaves $next] }
    } else {
      incr registers
    }
  }
  if {$registers > 0} { lappend leaves $net }
  return $leaves
}

global_route -start_incremental
set moved 0
set removed 0
foreach clone [$block getInsts] {
  if {![regexp {^clone_\d+_(clkbuf_clk_\w+_regs)$} [$clone getName] -> tap_name]} { continue }
  set tap [$block findInst $tap_name]
  if {$tap eq "NULL"} { error "clock_eco: no tap $tap_name for [$clone getName]" }
  set leaves [tree_leaves [output_net $tap]]
  set clone_net [output_net $clone]
  foreach iterm [$clone_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance; set chosen $leaf }
    }
    $iterm disconnect
    $iterm connect $chosen
    incr moved
    utl::report "clock_eco: [[$iterm getInst] getName] joins [$chosen getName]"
  }

  # the clone, then each buffer ahead of it that drives nothing else
  set inst $clone
  while {$inst ne "NULL"} {
    set feed [input_net $inst]
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    incr removed
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
    set inst "NULL"
    if {$feed ne "NULL"} {
      set loads 0
      foreach iterm [$feed getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      set driver [$feed getFirstOutput]
      if {$loads == 0 && $driver ne "NULL" && [string match wire* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
      }
    }
  }
}
if {$moved == 0} { error "clock_eco: no cloned tap found" }
global_route -end_incremental -allow_congestion
utl::report "clock_eco: $moved registers moved to their tap's tree, $removed buffers removed"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
