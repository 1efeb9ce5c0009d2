foreach script [glob $::env(FLOW_LIB_DIR)/*.tcl] {
  source $script
}

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from the net that feeds the
# leaf buffer nearest to those pins, so the SRAM is clocked one leaf stage down like the flops. Joined
# straight to the nearest leaf net, as before, a psum bank's two clock pins pulled that net 25 um across
# and left a flop on it at 62.1 ps of clock slew at TT (limit 60).
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaf_buffers [list [$iterm getNet] [$inst getMaster] {*}[$inst getLocation]]
    }
  }
}
set by_sram [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin iterm original
  dict lappend by_sram [[$iterm getInst] getName] $pin
}
set joined 0
set index 0
dict for {name pins} $by_sram {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[lindex $pin 0] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf net master leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance; set parent $net; set buffer_master $master }
  }
  if {$best eq ""} {
    foreach pin $pins { lassign $pin iterm original; $iterm connect $original }
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach pin $pins { [lindex $pin 0] connect $net; incr joined }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::report "cts_after: $joined of [llength $::sram_clock_pins] SRAM clock pins on $index leaf buffers of their own"
global_connect
detailed_placement

# PORT BUDGETS
# The SDC is read again now that the tree exists, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
