source $::env(TOP_FLOW_DIR)/keepout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [pll_keepout]
lassign [lmap value $keepout { expr {int(round($value * $dbu))} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1

proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# The M7 to M8 vias of VSS that pdngen drew. A join's via is left out where one of them lies within the
# cut spacing of its place, since two arrays on one crossing break V7 spacing; the join's metal then
# overlaps the strap that the existing via serves.
proc v7_boxes {} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc near_v7 {existing x0 y0 x1 y1} {
  set space [expr {int(round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  foreach via $existing {
    if {[overlaps $via [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]} {
      return 1
    }
  }
  return 0
}

# VSS RING TO CORE VSS
# Every core strap stops at the keep-out. The core's VSS straps that point at the ring are carried on
# across the keep-out edge onto it, M8 from the east and M7 from the north, so that the PLL's ground
# joins core VSS in metal. VDD and VDDPLL are left as pdngen drew them.
set ring_m7 {}
set ring_m8 {}
foreach box [supply_boxes VSS M7] {
  if {[$box xMax] <= $keepout_x1 && [$box yMax] <= $keepout_y1 && [$box getDX] < [$box getDY] && [$box xMin] > ($keepout_x0 + $keepout_x1) / 2} {
    set ring_m7 $box
  }
}
set ring_m8 {}
set ring_m8_south {}
foreach box [supply_boxes VSS M8] {
  if {[$box xMax] <= $keepout_x1 && [$box yMax] <= $keepout_y1 && [$box getDX] > [$box getDY]} {
    if {$ring_m8 eq {} || [$box yMin] > [$ring_m8 yMin]} {
      set ring_m8 $box
    }
    if {$ring_m8_south eq {} || [$box yMin] < [$ring_m8_south yMin]} {
      set ring_m8_south $box
    }
  }
}
if {$ring_m7 eq {} || $ring_m8 eq {}} {
  error "pdn_keepout: no VSS ring found in the keep-out"
}

set strap_via {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"
        && [$box xMin] >= $keepout_x1 && [$box yMin] >= $keepout_y1} {
      set strap_via [$box getBlockVia]
      break
    }
  }
  if {$strap_via ne {}} {
    break
  }
}
if {$strap_via eq {}} {
  error "pdn_keepout: no M7 to M8 via on the core VSS straps to copy"
}

set existing_v7 [v7_boxes]
set joins [odb::dbSWire_create [$block findNet VSS] ROUTED]
set joined 0
set shared 0
foreach box [supply_boxes VSS M8] {
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[$box xMin] >= $keepout_x1 && [$box xMin] < $keepout_x1 + 5 * $dbu && $y0 > [$ring_m7 yMin] && $y1 < [$ring_m7 yMax]} {
    odb::dbSBox_create $joins [$box getTechLayer] [$ring_m7 xMin] $y0 [expr {[$box xMin] + [$box getDY]}] $y1 STRIPE
    if {[near_v7 $existing_v7 [$ring_m7 xMin] $y0 [$ring_m7 xMax] $y1]} {
      incr shared
    } else {
      odb::dbSBox_create $joins $strap_via [expr {([$ring_m7 xMin] + [$ring_m7 xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    }
    incr joined
  }
}
foreach box [supply_boxes VSS M7] {
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$box yMin] >= $keepout_y1 && [$box yMin] < $keepout_y1 + 5 * $dbu && $x0 > [$ring_m8 xMin] && $x1 < [$ring_m8 xMax]} {
    odb::dbSBox_create $joins [$box getTechLayer] $x0 [$ring_m8 yMin] $x1 [expr {[$box yMin] + [$box getDX]}] STRIPE
    if {[near_v7 $existing_v7 $x0 [$ring_m8 yMin] $x1 [$ring_m8 yMax]]} {
      incr shared
    } else {
      odb::dbSBox_create $joins $strap_via [expr {($x0 + $x1) / 2}] [expr {([$ring_m8 yMin] + [$ring_m8 yMax]) / 2}] STRIPE
    }
    incr joined
  }
}
puts "pdn_keepout: $joined core VSS straps carried onto the PLL's VSS ring, $shared through a via that was there"

# The PLL's own VSS straps on M8 end on the ring. Each is carried on east across the keep-out edge to
# the first core VSS strap on M7, so that the PLL's ground current reaches the core grid beside it,
# unless a core strap of another net lies in its way, or a core M8 strap carried onto the ring above
# already overlaps it (its metal then joins the two, and a second via array beside the first would
# break V7 spacing).
set core_m7 {}
foreach box [supply_boxes VSS M7] {
  if {[$box xMin] >= $keepout_x1 && [$box yMin] < $keepout_y1} {
    lappend core_m7 [list [$box xMin] $box]
  }
}
set core_m7 [lmap entry [lsort -integer -index 0 $core_m7] { lindex $entry 1 }]
set carried 0
foreach box [supply_boxes VSS M8] {
  if {[$box xMax] != [$ring_m7 xMax] || [$box yMin] <= [$ring_m8_south yMax] || [$box yMax] >= [$ring_m8 yMin]} {
    continue
  }
  set overlapped 0
  foreach join [$joins getWires] {
    if {![$join isVia] && [[$join getTechLayer] getName] eq "M8" && [$join yMin] < [$box yMax] && [$join yMax] > [$box yMin]} {
      set overlapped 1
    }
  }
  if {$overlapped} {
    continue
  }
  foreach strap $core_m7 {
    if {[$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
      set blocked 0
      foreach net_name {VDD VDDPLL} {
        foreach other [supply_boxes $net_name M8] {
          if {[overlaps $other [$box xMax] [$box yMin] [$strap xMax] [$box yMax]]} {
            set blocked 1
          }
        }
      }
      if {$blocked} {
        break
      }
      odb::dbSBox_create $joins [$box getTechLayer] [$box xMax] [$box yMin] [$strap xMax] [$box yMax] STRIPE
      if {![near_v7 $existing_v7 [$strap xMin] [$box yMin] [$strap xMax] [$box yMax]]} {
        odb::dbSBox_create $joins $strap_via [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      }
      incr carried
      break
    }
  }
}
puts "pdn_keepout: $carried PLL VSS straps carried east onto the core VSS grid"

# No other supply may touch a join.
foreach layer_name {M7 M8} {
  foreach net_name {VDD VDDPLL} {
    foreach box [supply_boxes $net_name $layer_name] {
      foreach join [$joins getWires] {
        if {![$join isVia] && [[$join getTechLayer] getName] eq $layer_name
            && [overlaps $box [$join xMin] [$join yMin] [$join xMax] [$join yMax]]} {
          error "pdn_keepout: a VSS join on $layer_name crosses $net_name"
        }
      }
    }
  }
}

# KEEP-OUT ON M6 AND M7
# Blocked everywhere in the keep-out except over the supply wires and pins that lie there.
set clearance 0.1
foreach layer_name {M6 M7} {
  set holes {}
  foreach net_name {VSS VDD VDDPLL} {
    foreach box [supply_boxes $net_name $layer_name] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend holes [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
                         [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npu_pll"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer shape
        if {[$layer getName] eq $layer_name} {
          lappend holes [list [expr {double([$shape xMin]) / $dbu - $clearance}] [expr {double([$shape yMin]) / $dbu - $clearance}] \
                           [expr {double([$shape xMax]) / $dbu + $clearance}] [expr {double([$shape yMax]) / $dbu + $clearance}]]
        }
      }
    }
  }
  set pieces [block_keepout_layer $layer_name $keepout $holes]
  puts "pdn_keepout: $layer_name blocked in $pieces pieces around [llength $holes] supply shapes"
}

# HELD CHANNEL BUFFERS
# Global connection skips held instances, so the channel buffers (channel_nets.tcl) are released for it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match channel_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
