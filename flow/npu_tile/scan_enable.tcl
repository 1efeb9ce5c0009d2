# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate through the buffers that placement's design
# repair built, which keeps each net within Liberty's 320 ps on the placement estimate. Routed, the worst
# of those nets read twice their estimate: 71 scan enables at 0.3457 ns at FF (run route-tile-gated), where
# the placement estimate of the same tree gave at most 170 ps. So each net of the tree whose slowest load
# reads more than limit_ps on the placement estimate (the slower corner loaded) is split by place into two
# halves, the second driven by a copy of its driver beside it, until none does.

proc scan_enable_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack 0]
    set stack [lrange $stack 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} { lappend stack [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  return $nets
}

proc scan_enable_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc split_scan_enable {port limit_ps} {
  set block [ord::get_db_block]
  set split 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [scan_enable_nets $port] {
      if {[$net getFirstOutput] eq "NULL"} { continue }
      if {[scan_enable_worst $net] > $limit_ps} { lappend over $net }
    }
    if {[llength $over] == 0} { break }
    foreach net $over {
      set driver [[$net getFirstOutput] getInst]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {[llength $sinks] < 2} { continue }
      set xs {}
      set ys {}
      foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
      }
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
      set half [expr {[llength $sorted] / 2}]
      set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
      set copy [odb::dbInst_create $block [$driver getMaster] scan_en_split_$split]
      set input [$driver findITerm A]
      [$copy findITerm A] connect [$input getNet]
      set copy_net [odb::dbNet_create $block scan_en_split_net_$split]
      [$copy findITerm Y] connect $copy_net
      foreach sink [lindex $parts 1] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach inst [list $driver $copy] part $parts {
        set x 0
        set y 0
        foreach sink $part {
          incr x [lindex $sink 1]
          incr y [lindex $sink 2]
        }
        $inst setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $inst setPlacementStatus PLACED
      }
      incr split
    }
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach net [scan_enable_nets $port] {
    if {[$net getFirstOutput] eq "NULL"} { continue }
    set slew [scan_enable_worst $net]
    if {$slew > $worst} { set worst $slew }
  }
  utl::report [format "split_scan_enable: %d buffers added, worst load %.1f ps on the placement estimate (limit %.1f)" \
    $split $worst $limit_ps]
}
