# CLOCK GATE CLONES
# A clock gate drives its flops straight, with no clock buffer below it (cts_before.tcl). Where its flops
# spread wide or are many, the gate is cloned: its flops are split by place, each part on a gate of its own
# with the same clock, enable and test enable. One gate over all its flops had driven up to 80 um of clock
# wire and its flops' clock pins read up to 230.9 ps of slew at TT against the limit of 60 (run
# route-tile-gated). A part holds at most max_flops flops within max_span_um (half perimeter). Each clone
# sits at the centre of its flops; detailed placement legalizes it.

# Splits sinks {iterm x y} into the fewest parts that k-means finds within the bounds: k starts at the
# count that max_flops needs and grows by one until every part keeps to both bounds. Halving at the median
# instead had split gates into parts of three or four flops, 569 gates in all (run route-tile-clones).
proc clone_span {part} {
  set xs {}
  set ys {}
  foreach sink $part {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

proc clone_kmeans {sinks k} {
  set count [llength $sinks]
  set sorted [lsort -integer -index 1 $sinks]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set sink [lindex $sorted [expr {($i * $count + $count / 2) / $k}]]
    lappend centres [list [lindex $sink 1] [lindex $sink 2]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set parts [lrepeat $k {}]
    foreach sink $sinks {
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset parts $best [concat [lindex $parts $best] [list $sink]]
    }
    set moved {}
    set index 0
    foreach part $parts {
      if {[llength $part] == 0} {
        lappend moved [lindex $centres $index]
      } else {
        set x 0
        set y 0
        foreach sink $part {
          incr x [lindex $sink 1]
          incr y [lindex $sink 2]
        }
        lappend moved [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
      }
      incr index
    }
    if {$moved eq $centres} { break }
    set centres $moved
  }
  set kept {}
  foreach part $parts {
    if {[llength $part] > 0} { lappend kept $part }
  }
  return $kept
}

proc clone_split {sinks max_flops max_span} {
  set count [llength $sinks]
  for {set k [expr {($count + $max_flops - 1) / $max_flops}]} {$k <= $count} {incr k} {
    set parts [clone_kmeans $sinks $k]
    set fits 1
    foreach part $parts {
      if {[llength $part] > $max_flops || [clone_span $part] > $max_span} {
        set fits 0
        break
      }
    }
    if {$fits} { return $parts }
  }
  return [lmap sink $sinks { list $sink }]
}

proc clone_clock_gates {max_flops max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  set split 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "clone_clock_gates: [$gate getName] drives nothing" }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength [$net getBTerms]] > 0} { error "clone_clock_gates: [$gate getName] drives a port" }
    if {[llength $sinks] == 0} { error "clone_clock_gates: [$gate getName] drives no clock pin" }
    set parts [clone_split $sinks $max_flops $max_span]
    set index 0
    foreach part $parts {
      set x 0
      set y 0
      foreach sink $part {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
        if {$target eq "NULL"} { error "clone_clock_gates: clkgate_clone_$clones not created" }
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} { continue }
          [$target findITerm $name] connect [$iterm getNet]
        }
        set clone_net [odb::dbNet_create $block clknet_gate_clone_$clones]
        $clone_net setSigType CLOCK
        [$target findITerm GCLK] connect $clone_net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr clones
      }
      set half_width [expr {[[$gate getMaster] getWidth] / 2}]
      set half_height [expr {[[$gate getMaster] getHeight] / 2}]
      $target setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
      $target setPlacementStatus PLACED
      incr index
    }
    if {[llength $parts] > 1} { incr split }
  }
  utl::report "clone_clock_gates: $clones clones of $split of [llength $gates] clock gates, at most $max_flops flops within $max_span_um um a gate"
}
