read_db $::env(KEEPOUT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pll_name [expr {[info exists ::env(KEEPOUT_INSTANCE)] ? $::env(KEEPOUT_INSTANCE) : "u_pll"}]
set margin_um [expr {[info exists ::env(KEEPOUT_MARGIN_UM)] ? $::env(KEEPOUT_MARGIN_UM) : 10.0}]
set shown 5

proc microns {box} {
  global units
  lassign $box x1 y1 x2 y2
  return [format "(%.3f %.3f %.3f %.3f)" [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$x2 / $units}] [expr {$y2 / $units}]]
}

proc inside {x1 y1 x2 y2} {
  global keepout
  lassign $keepout left bottom right top
  return [expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}]
}

proc verdict {item found what} {
  global shown
  if {[llength $found] == 0} {
    puts "PASS $item: 0 $what inside the keep-out"
    return 1
  }
  puts "FAIL $item: [llength $found] $what inside the keep-out, first: [join [lrange $found 0 [expr {$shown - 1}]] {; }]"
  return 0
}

# KEEP-OUT
set pll [$block findInst $pll_name]
if {$pll eq "NULL" || ![$pll isPlaced]} {
  puts "FAIL pll: no placed instance $pll_name"
  puts "KEEPOUT FAIL"
  exit 1
}
set body [$pll getBBox]
set margin [expr {round($margin_um * $units)}]
set keepout [list [expr {[$body xMin] - $margin}] [expr {[$body yMin] - $margin}] \
               [expr {[$body xMax] + $margin}] [expr {[$body yMax] + $margin}]]
puts "keep-out [microns $keepout] um: $pll_name ([[$pll getMaster] getName]) at\
      [microns [list [$body xMin] [$body yMin] [$body xMax] [$body yMax]]] with $margin_um um all round"

# CELLS
# Taps, fillers and decaps count as cells, and so does any other macro.
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getId] == [$pll getId]} {
    continue
  }
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend cells "[$inst getName] ([[$inst getMaster] getName], [$inst getPlacementStatus]) at\
                   [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
set cells_clean [verdict cells $cells "instances"]

# PLL NETS
set own {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set own [$net getName] 1
  }
}

# SIGNAL SHAPES
# Routed wires are decoded path by path. A segment is widened by half the layer's width on every side, and a
# patch (RECT) is taken as that square around its point, since the decoder gives its offsets only by reference.
set shapes {}
set nets_seen {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $own [$net getName]]} {
    continue
  }
  set name [$net getName]
  set found {}

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous {}
    set physical 1
    set points [dict create]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set physical [expr {$opcode != $::odb::dbWireDecoder_VWIRE}]
        set previous {}
        if {$opcode != $::odb::dbWireDecoder_PATH && [dict exists $points [$decoder getJunctionValue]]} {
          set previous [dict get $points [$decoder getJunctionValue]]
        }
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        dict set points [$decoder getJunctionId] [list $x $y]
        if {$previous ne {} && $physical} {
          lassign $previous px py
          set half [expr {[$layer getWidth] / 2}]
          set box [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                     [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
          if {[inside {*}$box]} {
            lappend found "$name [$layer getName] [microns $box]"
          }
        }
        set previous [list $x $y]
      } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict set points [$decoder getJunctionId] $previous
        lassign $previous x y
        foreach via_box [$via getBoxes] {
          set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                     [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          if {[inside {*}$box]} {
            lappend found "$name [$via getName] [microns $box]"
            break
          }
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT && $previous ne {}} {
        lassign $previous x y
        set half [expr {[$layer getWidth] / 2}]
        set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        if {[inside {*}$box]} {
          lappend found "$name [$layer getName] patch [microns $box]"
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        lappend found "$name special [microns [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]"
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[inside [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]} {
          lappend found "$name pin [[$pin_box getTechLayer] getName]\
                         [microns [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]"
        }
      }
    }
  }

  if {[llength $found] > 0} {
    lappend nets_seen $name
    set shapes [concat $shapes $found]
  }
}
set wires_clean [verdict wires $shapes "shapes of signal nets not on $pll_name ([llength $nets_seen] nets)"]
puts "note: [dict size $own] signal nets on $pll_name pins may enter, such as [join [lrange [lsort [dict keys $own]] 0 9] { }]"

if {$cells_clean && $wires_clean} {
  puts "KEEPOUT PASS"
  exit 0
}
puts "KEEPOUT FAIL"
exit 1
