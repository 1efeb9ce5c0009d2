# CHANNEL NETS
# Nets between the west column and the tiles east of column 0 can only pass through the channels, since
# the tiles block M1 to M6 and no horizontal layer is left above them. Unguided, repair buffered them in
# straight lines across the tiles and global routing overflowed. Each is given buffers along the
# channel between the rows: at the west column end of the channel and at the crossing of each column's
# west channel, and for the scan returns, which leave column 3 on its east edge, at the east end too.
# The buffers and their nets are held, so that placement and repair leave them as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each buffer takes the free site nearest to its point, row by row outward, and is held there.
proc place_held {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set target_x [expr {int($x * $dbu)}]
  set target_y [expr {int($y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $target_x && [$box xMax] >= $target_x + $width} {
      lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set base [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 40} {incr step} {
      foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} { continue }
        if {[free_span $box $candidate $width]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::channel_taken [list $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]
          return
        }
      }
    }
  }
  error "channel_nets: no free site near ($x, $y) for [$inst getName]"
}

proc channel_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] channel_$name]
  place_held $inst $x $y
  set net [odb::dbNet_create $block channel_${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

proc free_span {row_box x width} {
  foreach other $::channel_taken {
    lassign $other x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < $x + $width && $x1 > $x} {
      return 0
    }
  }
  return 1
}

# Cells already placed: taps, end caps and the clock root, in the channels and the west column.
set ::channel_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend ::channel_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# tile grid
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npu_tile" && [regexp {u_tile_r(\d)c(\d)$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
set tile_width [expr {[[[dict get $tiles 0 0] getMaster] getWidth] / double($dbu)}]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [expr {[lindex [[dict get $tiles 0 $column] getLocation] 0] / double($dbu)}]
}
set half_channel [expr {([lindex $column_x 1] - [lindex $column_x 0] - $tile_width) / 2.0}]
set channel_y [expr {([[[dict get $tiles 0 0] getBBox] yMax] + [[[dict get $tiles 1 0] getBBox] yMin]) / 2.0 / $dbu}]
set west_x [expr {[lindex $column_x 0] - $half_channel}]
set east_x [expr {[lindex $column_x 3] + $tile_width - 2.0}]

proc tile_column {iterm} {
  if {![regexp {u_tile_r\dc(\d)$} [[$iterm getInst] getName] -> column]} { return -1 }
  return $column
}

# FROM THE WEST COLUMN
# Loads in tile columns 1 to 3 leave the net at the west end of the channel and are picked up at their
# column's crossing.
set spread 0
set candidates {}
foreach net [$block getNets] {
  if {[regexp {^(test_mode|scan_en|tile_reset_n\[\d\])$} [string map {\\ ""} [$net getName]]]} {
    set far {}
    foreach iterm [$net getITerms] {
      if {[tile_column $iterm] > 0} { dict lappend far [tile_column $iterm] $iterm }
    }
    if {[dict size $far]} { lappend candidates [list $net $far] }
  }
}
foreach entry $candidates {
  lassign $entry net far
  set label [string map {. _ \[ _ \] "" \\ ""} [$net getName]]
  set head [channel_buffer ${label}_west $west_x $channel_y]
  [$head findITerm A] connect $net
  set feed [[$head findITerm Y] getNet]
  foreach column [lsort -integer [dict keys $far]] {
    set node [channel_buffer ${label}_c$column [expr {[lindex $column_x $column] - $half_channel}] $channel_y]
    [$node findITerm A] connect $feed
    set feed [[$node findITerm Y] getNet]
    foreach iterm [dict get $far $column] {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  incr spread
}

# SCAN RETURNS
# Each chain leaves column 3 on its east edge, runs up or down the east margin to the channel and west
# along it, with a buffer at each column's crossing and one halfway between each two, to the west column.
# With buffers only at the crossings, 143 to 150 um apart, two of them read 0.346 ns and 0.345 ns against
# the 0.32 ns limit at their inputs, and sizing their drivers up to BUFx16f gained nothing, since the
# wire sets the slew there (run route-top-sixth).
set returned 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "channel_nets: no port scan_out\[$chain\]" }
  set net [$port getNet]
  set source [$net getFirstOutput]
  if {$source eq "NULL" || [tile_column $source] != 3} { error "channel_nets: scan_out\[$chain\] is not driven by column 3" }
  set previous [channel_buffer scan_out_${chain}_east $east_x $channel_y]
  [$previous findITerm A] connect $net
  set previous_x $east_x
  foreach column {3 2 1 0} {
    set crossing_x [expr {[lindex $column_x $column] - $half_channel}]
    set middle [channel_buffer scan_out_${chain}_m$column [expr {($previous_x + $crossing_x) / 2.0}] $channel_y]
    [$middle findITerm A] connect [[$previous findITerm Y] getNet]
    set node [channel_buffer scan_out_${chain}_c$column $crossing_x $channel_y]
    [$node findITerm A] connect [[$middle findITerm Y] getNet]
    set previous $node
    set previous_x $crossing_x
  }
  $port disconnect
  $port connect [[$previous findITerm Y] getNet]
  # The tile's net keeps the port's name otherwise, and the written netlist then joins it to the port.
  $net rename "scan_out_${chain}_tile"
  incr returned
}
global_connect
# The first buffer of each chain stays free and movable, since repair may buffer the net that feeds it
# and cannot insert ahead of a held pin (RSZ-3006), and may size it up. Its output net is held all the same.
foreach inst [$block getInsts] {
  if {[string match channel_* [$inst getName]]} {
    if {[regexp {_(west|east)$} [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } else {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}
if {$spread != 8} { error "channel_nets: expected test_mode, scan_en and six tile resets, found $spread" }
utl::report "channel_nets: $spread nets spread along the channel and $returned scan returns"
