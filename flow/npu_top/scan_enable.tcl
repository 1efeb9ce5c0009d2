# SCAN ENABLE TREE
# The functional SDC holds scan_en at 0, so the timer sees no slew on its net and no repair buffers it,
# though the net behind its port buffer (port_buffers.tcl) reaches the scan enable of every scan flop of
# the top and the eight tiles' pins (2,293 pins, 67.75 ns at SS in the first routed top, where the port
# drove them all). repair_design left the net whole here even with the case analysis lifted, since its
# slew behind the port buffer stays inside Liberty's limit. The tree is built by location instead: the
# loads are cut into clusters of at most 24, columns by x and then runs by y, and each cluster gets a
# buffer at its centre; the level above does the same with those buffers, until the port buffer drives
# at most 24 pins.
set scan_en_fanout 24
set scan_en_cell BUFx4f_ASAP7_75t_L

proc scan_en_net {} {
  set loads [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "scan_enable: scan_en has no single port buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc scan_en_level {net level fanout cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads [list $pin [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  set count [llength $loads]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set columns [expr {int(ceil(sqrt($clusters)))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set loads [lsort -real -index 1 $loads]
  set made 0
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -real -index 2 [lrange $loads $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $fanout} {
      set cluster [lrange $column $start [expr {$start + $fanout - 1}]]
      set x 0.0
      set y 0.0
      foreach load $cluster {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set n [llength $cluster]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster { lindex $load 0 }] \
        -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name "scan_en_tree_${level}_$made" \
        -net_name "scan_en_tree_${level}_${made}_net"
      incr made
    }
  }
  return $made
}

set net [scan_en_net]
set scan_en_pins [llength [$net getITerms]]
set level 0
while {[llength [[scan_en_net] getITerms]] > $scan_en_fanout + 1} {
  set made [scan_en_level [scan_en_net] $level $scan_en_fanout $scan_en_cell]
  utl::report "scan_enable: level $level, $made buffers"
  incr level
  if {$level > 4} {
    error "scan_enable: the tree did not close in five levels"
  }
}
utl::report "scan_enable: the scan_en port buffer drove $scan_en_pins pins and drives [llength [[scan_en_net] getITerms]] after the tree"
