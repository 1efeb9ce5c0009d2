# CLOCK ROOT NETS
# The root mux output, the array gate output and the register gate output, found from the PLL and the
# gates, since synthesis names the nets freely.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
foreach iterm [[[$pll findITerm CLKOUT] getNet] getITerms] {
  if {[$iterm getInst] ne $pll} { set root_mux [$iterm getInst] }
}
foreach iterm [$root_mux getITerms] {
  if {[$iterm isOutputSignal]} { set core_net [$iterm getNet] }
}
set array_gate [$block findInst u_clock_root.u_array_gate.u_icg]
set axi_gate [$block findInst u_clock_root.u_axi_gate.u_icg]
set array_net [[$array_gate findITerm GCLK] getNet]
set axi_net [[$axi_gate findITerm GCLK] getNet]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc add_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Moves every load of a net but the kept ones onto the output of a new buffer beside the driver.
proc tap_net {net keep buffer_master name} {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [add_clock_buffer $buffer_master clkbuf_$name [expr {[$box xMax] / double($dbu) + 1.0}] \
    [expr {[$box yMin] / double($dbu)}]]
  set tap [add_clock_net $name]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [lsearch -exact $keep $iterm] >= 0} { continue }
    $iterm disconnect
    $iterm connect $tap
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $tap
  }
  [input_of $buffer] connect $net
  [output_of $buffer] connect $tap
  return $tap
}

# FORWARDED CLOCK PORTS
# The tree builder skips a net that already holds a buffer, so the buffers of stream_clk and s_axi_aclk
# leave their nets here and join a leaf of the tree after it is built (cts_after.tcl).
set ::clock_port_buffers {}
foreach net [list $core_net $axi_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [output_of $inst]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0} { continue }
    lappend ::clock_port_buffers [list $iterm [expr {$net eq $core_net ? "clk_core_regs" : [$net getName]}]]
    $iterm disconnect
  }
}
utl::report "cts_before: [llength $::clock_port_buffers] port buffers held off the trees"

# REGISTER TAPS
# The gates are fed straight from the root mux and the tiles straight from the array gate, so the top's
# registers hang on taps of their own. A delay is added on each tap after the tree, to meet the tiles'
# registers (cts_after.tcl). The gate enables have a tap of their own beside the gates, delayed half as
# much, so that each enable has time both from its source and to its gate. The lock synchronizer, whose
# clear comes from the pll_cfg_en port, stays on the core registers' tap: on the enables' tap it was
# clocked 246 ps before the port registers' mean at SS, against the 45 ps that sign-off allows.
set gate_pins [list [$array_gate findITerm CLK] [$axi_gate findITerm CLK]]
set root_pins {}
foreach iterm [$core_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match {u_clock_root.*} $name] && ![string match {u_clock_root.u_lock_sync.*} $name] &&
      [$iterm isInputSignal] && [lsearch -exact $gate_pins $iterm] < 0} {
    lappend root_pins $iterm
  }
}
set core_tap [tap_net $core_net [concat $gate_pins $root_pins] BUFx12f_ASAP7_75t_L clk_core_regs]
set root_tap [tap_net $core_net [concat $gate_pins [list [input_of [$block findInst clkbuf_clk_core_regs]]]] \
  BUFx12f_ASAP7_75t_L clk_root_regs]
set tile_pins {}
foreach iterm [$array_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "npu_tile"} {
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 8} {
  error "cts_before: expected eight tile clock pins on [$array_net getName], found [llength $tile_pins]"
}
set array_tap [tap_net $array_net $tile_pins BUFx12f_ASAP7_75t_L clk_array_regs]

# The tile reset registers that stand beside the tiles, up to 400 um east of the stream registers in the
# west column, get a tap of their own. On one tap with them, the tree's root went to x = 217 um, and the
# stream registers' clock ran some 400 um of wire out and back: its arrival scaled from SS to FF by
# 0.603, against 0.555 for the branch of the stream_clk port, which then led the stream registers by
# 31 ps at FF, and the hold delay that this asks of the stream inputs cost them setup at SS (run
# route-top-sixth). An earlier build cloned the tap's buffer for the same registers (clock_eco.tcl).
set west_edge [::tcl::mathfunc::min {*}[lmap iterm $tile_pins { [[$iterm getInst] getBBox] xMin }]]
set far_pins {}
foreach iterm [$array_tap getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getBBox] xMin] >= $west_edge} { lappend far_pins $iterm }
}
if {[llength $far_pins] == 0} {
  error "cts_before: no register on [$array_tap getName] east of the west column"
}
set tap_box [[[$array_tap getFirstOutput] getInst] getBBox]
set far_buffer [add_clock_buffer BUFx12f_ASAP7_75t_L clkbuf_clk_array_far_regs \
  [expr {[$tap_box xMax] / double($dbu) + 1.0}] [expr {[$tap_box yMin] / double($dbu)}]]
set far_tap [add_clock_net clk_array_far_regs]
[input_of $far_buffer] connect $array_net
[output_of $far_buffer] connect $far_tap
foreach iterm $far_pins {
  $iterm disconnect
  $iterm connect $far_tap
}
utl::report "cts_before: [llength $far_pins] registers east of the west column moved to [$far_tap getName]"

# H-TREE
# From the array gate a trunk runs north in the west column and east along the channel between the
# tile rows to the centre of the array. The tree branches there and twice more along that channel, to
# the crossing of each column's west channel, then north and south to a leaf buffer beside each tile's
# clock pin. The branch points are offset half a channel west, so every tile sees the same wire.
set tile [[lindex $tile_pins 0] getInst]
set tile_width [expr {[[$tile getMaster] getWidth] / double($dbu)}]
set pins {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  lappend pins [list $iterm [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$inst_box yMin] / double($dbu)}] [expr {[$inst_box yMax] / double($dbu)}]]
}
set columns [lsort -real -unique [lmap pin $pins { lindex $pin 1 }]]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set half_channel [expr {($column_pitch - $tile_width) / 2.0}]
set lower_top [::tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 4 }]]
set upper_bottom [::tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
set channel_y [expr {($lower_top + $upper_bottom) / 2.0}]
set branch_x [lmap x $columns { expr {$x - $half_channel} }]

set tree_master BUFx24_ASAP7_75t_L
set leaf_master BUFx12f_ASAP7_75t_L
set ::htree_cells {}

proc htree_node {name x y parent master} {
  set inst [add_clock_buffer $master clkbuf_htree_$name $x $y]
  set net [add_clock_net clknet_htree_$name]
  [input_of $inst] connect $parent
  [output_of $inst] connect $net
  lappend ::htree_cells $inst
  return $net
}

# trunk, one buffer about every 90 um
set gate_box [$array_gate getBBox]
set start_x [expr {[$gate_box xMax] / double($dbu)}]
set start_y [expr {[$gate_box yMin] / double($dbu)}]
set centre_x [expr {([lindex $branch_x 0] + [lindex $branch_x 3]) / 2.0}]
set trunk_x [lindex $branch_x 0]
set corners [list [list $start_x $start_y] [list $trunk_x $start_y] [list $trunk_x $channel_y] [list $centre_x $channel_y]]
set trunk_length 0.0
for {set i 1} {$i < [llength $corners]} {incr i} {
  lassign [lindex $corners [expr {$i - 1}]] x0 y0
  lassign [lindex $corners $i] x1 y1
  set trunk_length [expr {$trunk_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($trunk_length / 90.0))}]
set net $array_net
for {set stage 1} {$stage < $stages} {incr stage} {
  set distance [expr {$trunk_length * $stage / $stages}]
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $segment} {
      set fraction [expr {$distance / $segment}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      break
    }
    set distance [expr {$distance - $segment}]
  }
  set net [htree_node trunk_$stage $x $y $net $tree_master]
}

# branches
set centre [htree_node centre $centre_x $channel_y $net $tree_master]
set west [htree_node west [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}] $channel_y $centre $tree_master]
set east [htree_node east [expr {([lindex $branch_x 2] + [lindex $branch_x 3]) / 2.0}] $channel_y $centre $tree_master]
set column_nets {}
foreach column {0 1 2 3} {
  set parent [expr {$column < 2 ? $west : $east}]
  lappend column_nets [htree_node column_$column [lindex $branch_x $column] $channel_y $parent $tree_master]
}

# leaves
foreach pin $pins {
  lassign $pin iterm x y
  set column [lsearch -real -exact $columns $x]
  set name [[$iterm getInst] getName]
  set leaf [htree_node leaf_[string map {u_tile_ ""} $name] [lindex $branch_x $column] $y \
    [lindex $column_nets $column] $leaf_master]
  $iterm disconnect
  $iterm connect $leaf
}
utl::report "cts_before: H-tree of [llength $::htree_cells] buffers, trunk [format %.0f $trunk_length] um in $stages stages"

global_connect
detailed_placement
foreach inst $::htree_cells { $inst setPlacementStatus FIRM }

# TREES
# The tree builder builds only the register taps and the register clock; the H-tree is left as it is.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [list [$core_tap getName] [$array_tap getName] [$far_tap getName] [$axi_net getName]]]
set_wire_rc -clock -layer M5
