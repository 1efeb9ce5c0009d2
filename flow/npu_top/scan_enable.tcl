# TEST PORT TREES
# The functional SDC holds scan_en and test_mode at 0, so the timer sees no slew on their nets and no
# repair buffers them, though the net behind scan_en's port buffer (port_buffers.tcl) reaches the scan
# enable of every scan flop of the top and the eight tiles' pins (2,293 pins, 67.75 ns at SS in the first
# routed top, where the port drove them all), and test_mode reaches the clock gates and the tiles. Each
# tree is built by location instead. The loads are halved across the longer side of their bounding box
# until each part has at most 24 pins within a span that grows with the level, and each part gets a buffer
# at its centre. The level above does the same with those buffers, until the port buffer drives at most
# 24 pins. A run of route-top-fourth cut the loads by count alone, and one cluster then reached six tile
# reset registers across the die (1.366 ns at SS).
set tree_fanout 24
set tree_cell BUFx4f_ASAP7_75t_L
set tree_span 40.0

proc port_buffer_net {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "scan_enable: $port has no single port buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc net_loads {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getName] eq "npu_tile"} {
      set box [$iterm getBBox]
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads [list $pin [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  return $loads
}

# Half-perimeter of the loads' bounding box, in um.
proc span_of {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] +
                [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
}

proc split_loads {loads fanout span} {
  if {[llength $loads] <= $fanout && ([llength $loads] == 1 || [span_of $loads] <= $span)} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set height [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                 [split_loads [lrange $sorted $half end] $fanout $span]]
}

proc tree_level {port net level fanout cell span} {
  set made 0
  foreach part [split_loads [net_loads $net] $fanout $span] {
    set x 0.0
    set y 0.0
    foreach load $part {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set n [llength $part]
    insert_buffer -buffer_cell $cell -load_pins [lmap load $part { lindex $load 0 }] \
      -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name "${port}_tree_${level}_$made" \
      -net_name "${port}_tree_${level}_${made}_net"
    incr made
  }
  return $made
}

foreach port {scan_en test_mode} {
  set pins [llength [[port_buffer_net $port] getITerms]]
  set level 0
  set span $tree_span
  while {[llength [[port_buffer_net $port] getITerms]] > $tree_fanout + 1 ||
         [span_of [net_loads [port_buffer_net $port]]] > 4 * $tree_span} {
    set made [tree_level $port [port_buffer_net $port] $level $tree_fanout $tree_cell $span]
    utl::report "scan_enable: $port level $level, $made buffers"
    incr level
    set span [expr {$span * 3}]
    if {$level > 5} {
      error "scan_enable: the $port tree did not close in six levels"
    }
  }
  set loads [net_loads [port_buffer_net $port]]
  utl::report "scan_enable: the $port port buffer drove $pins pins and drives [llength $loads] within [format %.0f [span_of $loads]] um"
}
