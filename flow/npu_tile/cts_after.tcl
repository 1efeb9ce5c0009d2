foreach script [glob $::env(FLOW_LIB_DIR)/*.tcl] {
  source $script
}

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pins, driven from the tree near the leaf
# buffer nearest to those pins. Joined straight to the nearest leaf net, as before, a psum bank's two clock
# pins pulled that net 25 um across and left a flop on it at 62.1 ps of clock slew at TT (limit 60).
set block [ord::get_db_block]

# The clock gate above a clock net, found by walking up through the tree's buffers; "" on the ungated tree.
proc gate_above {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# Only the leaf buffers of the ungated tree take an SRAM: a gated leaf would stop the SRAM's clock. The
# SRAM's own buffer hangs one level above the leaf, so that the SRAMs are clocked ahead of the registers that
# write them, against their 50 ps hold time: at the leaf level their write data led the hold repair, and one
# level up the tile took 1,141 fewer hold buffers (run cts-tile-gated).
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [gate_above [$iterm getNet]] eq ""} {
      set parent [$iterm getNet]
      set upper [$parent getFirstOutput]
      if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        foreach input [[$upper getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
        }
      }
      lappend leaf_buffers [list $parent [$inst getMaster] {*}[$inst getLocation]]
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

# SCAN ENABLE
# Nets of the scan enable tree that read over 140 ps on the placement estimate are split (scan_enable.tcl).
source $::env(TILE_FLOW_DIR)/scan_enable.tcl
split_scan_enable scan_en 140.0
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

# GATED AND UNGATED REGISTERS
# Mean and spread of the clock arrival at SS, by the gate above each register.
proc clock_groups {} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "cts_after: no database pin for [get_full_name $pin]" }
    set ref [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $ref]} { continue }
    set gate [gate_above [$iterm getNet]]
    set key [expr {$gate eq "" ? (([string match fake* $ref]) ? "sram" : "ungated") : [$gate getName]}]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk_core slow]} { continue }
    dict lappend groups $key [expr {[dict get $found clk_core slow] * 1e12}]
  }
  return $groups
}
proc report_clock_groups {label} {
  sta::worst_slack_cmd max
  set groups [clock_groups]
  set gated {}
  dict for {key times} $groups {
    if {$key ni {ungated sram}} { lappend gated {*}$times; continue }
    utl::report [format "cts_after: %s %s: %d pins, mean %.1f, %.1f to %.1f ps at SS" $label $key [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  if {[llength $gated] > 0} {
    utl::report [format "cts_after: %s gated: %d pins behind %d gates, mean %.1f, %.1f to %.1f ps at SS" $label [llength $gated] \
      [expr {[dict size $groups] - 2}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [tcl::mathfunc::min {*}$gated] \
      [tcl::mathfunc::max {*}$gated]]
  }
}
report_clock_groups "before balance"

# BALANCE
# The tree builder takes the clock gates as macro sinks, on a tree of their own, and builds the ungated
# registers' tree, now sparse (740 of 7,314 flops), below it. Each group, the registers behind one clock gate
# or on one ungated leaf buffer that drives only register or SRAM clock pins, whose pins' mean arrival lies
# more than 8 ps ahead of the target gets a chain of buffers in front of its gate's or leaf's clock input: one
# stage first, which measures that leaf's stage delay, then the rest. The target is the 80th percentile of
# the register groups' means, not the latest group: balanced to the latest, the first cloned build put a
# stage on 592 of 632 leaves and the registers' mean insertion rose to 281.4 ps at SS (run route-tile-clones),
# which the top must match at every one of its registers. The later fifth of the groups is left to hold
# repair, which has the delay cells since the same build (1,835 hold endpoints took 486 cells). Without any
# balance the leaves had spread over 246 to 325 ps and hold repair ran past its buffer limit with 6,942
# endpoints (run cts-tile-gated). An ungated buffer that also drives tree buffers is left as it is and counted.
proc leaf_groups {} {
  sta::worst_slack_cmd max
  set groups [dict create]
  set pins [sta::all_registers -clock_pins]
  foreach sram $::sram_clock_pins { lappend pins [sta::find_pin [[lindex $sram 0] getName]] }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { continue }
    set gate [gate_above [$iterm getNet]]
    if {$gate ne ""} {
      set key [$gate getName]
    } else {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set key [[$driver getInst] getName]
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk_core slow]} { continue }
    dict lappend groups $key [expr {[dict get $found clk_core slow] * 1e12}]
  }
  set means [dict create]
  dict for {key times} $groups { dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
  return $means
}
proc leaf_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { return "" }
        if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} { return "" }
      }
    }
  }
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {[string match BUF* $master] || [string match INV* $master]} { return [$inst findITerm A] }
  return ""
}
set ::balance_cell BUFx2_ASAP7_75t_L
set ::balance_count 0
proc delay_leaf {name} {
  set block [ord::get_db_block]
  set pin [leaf_input $name]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer_name clkdly_$::balance_count
  insert_buffer -buffer_cell $::balance_cell -net [$net getName] -load_pins [list [sta::find_pin [$pin getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer_name \
    -net_name clknet_dly_$::balance_count
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $::balance_cell || [$pin getNet] eq $net} {
    error "cts_after: insert_buffer put no delay buffer before $name"
  }
  if {[$buffer getName] ne $buffer_name} { $buffer rename $buffer_name }
  [$pin getNet] setSigType CLOCK
  incr ::balance_count
}
estimate_parasitics -placement
set means [leaf_groups]
set register_means {}
dict for {key mean} $means {
  if {![string match clkbuf_sram_* $key]} { lappend register_means $mean }
}
set sorted_means [lsort -real $register_means]
set target [lindex $sorted_means [expr {int(0.8 * ([llength $sorted_means] - 1))}]]
# Stages go in a round at a time, one on every leaf still more than 8 ps short of the target, and the leaves
# are measured again after each round, since a stage's delay follows its load and moves its neighbours: in
# front of an ICGx2 one read 11.6 ps and in front of an ICGx8DC about 26 ps, and chains sized from one
# measured stage had put 1,246 stages on 518 leaves, or with each leaf's own first stage overshot the
# target by up to 128 ps (run route-tile-clones).
set first {}
set fixed {}
set current $means
for {set round 0} {$round < 8} {incr round} {
  set todo {}
  dict for {key mean} $current {
    if {[string match clkbuf_sram_* $key]} { continue }
    if {$target - $mean <= 8.0} { continue }
    if {[leaf_input $key] eq ""} {
      if {[lsearch -exact $fixed $key] < 0} { lappend fixed $key }
      continue
    }
    lappend todo $key
  }
  if {[llength $todo] == 0} { break }
  foreach key $todo {
    delay_leaf $key
    if {[lsearch -exact $first $key] < 0} { lappend first $key }
  }
  estimate_parasitics -placement
  set current [leaf_groups]
}
set fixed [llength $fixed]
set stage [expr {[llength $first] > 0 ? ([tcl::mathop::+ 0 {*}[lmap key $first {expr {[dict get $current $key] - [dict get $means $key]}}]]) / $::balance_count : 0.0}]
detailed_placement
estimate_parasitics -placement
set final [leaf_groups]
utl::report [format "cts_after: %d leaves, target %.1f ps (the 80th percentile of register leaves), %d delay buffers on %d leaves, mean stage %.1f ps, %d early buffers that drive tree buffers left alone, %d rounds" \
  [dict size $means] $target $::balance_count [llength $first] $stage $fixed $round]
utl::report [format "cts_after: leaf means %.1f to %.1f ps before, %.1f to %.1f ps after, at SS" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  [tcl::mathfunc::min {*}[dict values $final]] [tcl::mathfunc::max {*}[dict values $final]]]
report_clock_groups "after balance"
if {[info exists ::env(TILE_CTS_SNAPSHOT)]} {
  write_db $::env(TILE_CTS_SNAPSHOT)
  write_sdc [file rootname $::env(TILE_CTS_SNAPSHOT)].sdc
  utl::report "cts_after: snapshot written"
  exit
}

# TIMING REPAIR
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67) allowed as well as buffers. The
# platform's don't-use list bars every xp cell, these with them; a delay cell gives more hold delay a cell
# than a buffer, and the top's hold ECO of release 1.0 placed 549 HB4xp67 that routed and passed DRC and LVS
# (run route-top-fourth). They are barred again for every later repair.
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
