# Clock ECO for cloned tap buffers, sourced by cts_after.tcl.
#
# In the sign-off build of commit e3b550a the clock tree step left a clone of the array tap's buffer
# (clone_1_clkbuf_clk_array_regs) on the array gate's net, behind twelve wire buffers, driving the four
# registers of the far tiles' resets in the channel. Those registers then missed the tap's delay chain:
# hold at the tiles' rst_n pins read -71 ps at FF after the tree. Each register of a cloned tap joins
# the nearest leaf of its tap's own tree, and the clone and the buffers that fed only it are removed.

proc clock_eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc clock_eco_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Returns the number of registers moved; 0 when no tap buffer was cloned.
proc undo_tap_clones {} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  foreach clone [$block getInsts] {
    if {![regexp {^clone_\d+_(clkbuf_clk_\w+_regs)$} [$clone getName] -> tap_name]} { continue }
    set tap [$block findInst $tap_name]
    if {$tap eq "NULL"} { error "clock_eco: no tap $tap_name for [$clone getName]" }
    set leaves [tree_leaves [clock_eco_output_net $tap]]
    if {[llength $leaves] == 0} { error "clock_eco: tap $tap_name drives no register" }
    set clone_net [clock_eco_output_net $clone]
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
      set feed [clock_eco_input_net $inst]
      set out [clock_eco_output_net $inst]
      odb::dbInst_destroy $inst
      incr removed
      if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
      set inst "NULL"
      if {$feed ne "NULL"} {
        set loads 0
        foreach iterm [$feed getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        set driver [$feed getFirstOutput]
        if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set inst [$driver getInst]
        }
      }
    }
  }
  utl::report "clock_eco: $moved registers moved to their tap's tree, $removed buffers removed"
  return $moved
}
