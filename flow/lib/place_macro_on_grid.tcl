# place_macro snaps the origin so that the macro's pins sit on their tracks. A copy that the snap
# pushed over the core edge is moved back in by whole track pitches of M4 and M5 (48 nm), so its pins
# stay on track. place_macro itself can't move it again: it reports an overlap with the copy's own place.
proc place_macro_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set pitch [expr {int(round(0.048 * $dbu))}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set dx 0
  set dy 0
  if {[$box xMin] < [$core xMin]} { set dx [expr {(([$core xMin] - [$box xMin] + $pitch - 1) / $pitch) * $pitch}] }
  if {[$box xMax] > [$core xMax]} { set dx [expr {-(([$box xMax] - [$core xMax] + $pitch - 1) / $pitch) * $pitch}] }
  if {[$box yMin] < [$core yMin]} { set dy [expr {(([$core yMin] - [$box yMin] + $pitch - 1) / $pitch) * $pitch}] }
  if {[$box yMax] > [$core yMax]} { set dy [expr {-(([$box yMax] - [$core yMax] + $pitch - 1) / $pitch) * $pitch}] }
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
    utl::report "place_macro_on_grid: [$inst getName] moved [expr {$dx / $dbu}], [expr {$dy / $dbu}] um into the core"
  }
  $inst setPlacementStatus FIRM
}
