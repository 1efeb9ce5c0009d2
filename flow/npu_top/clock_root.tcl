source $::env(TOP_FLOW_DIR)/keepout.tcl

# CLOCK ROOT
# The root mux, the register and array clock gates and the registers beside them are placed just
# east of the keep-out, level with the PLL's CLKOUT pin, and held there. The mux is found from the
# PLL's clock pin, since synthesis names its gates freely.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set clock_pin [$pll findITerm CLKOUT]

set root_cells {}
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $pll} {
    continue
  }
  lappend root_cells $inst
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq [$clock_pin getNet]} {
      continue
    }
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && [lsearch -exact $root_cells [$driver getInst]] < 0} {
        lappend root_cells [$driver getInst]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_clock_root.*} [$inst getName]] && [lsearch -exact $root_cells $inst] < 0} {
    lappend root_cells $inst
  }
}

# Sites are taken row by row from the keep-out's east edge, level with CLKOUT, skipping what the
# taps and end caps hold. Each cell keeps its own width free after it, so that repair can upsize a
# held cell without running into the next one.
set keepout [pll_keepout]
set start_x [expr {int(round(([lindex $keepout 2] + 1.0) * $dbu))}]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $start_x && [$box xMin] < $start_x + 30 * $dbu} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $clock_y)}] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]

proc free_site {row x width} {
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] < $x + $width && [$other xMax] > $x} {
      return [$other xMax]
    }
  }
  return -1
}

set placed 0
foreach row $rows {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($start_x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  while {$placed < [llength $root_cells] && $x < $start_x + 30 * $dbu} {
    set inst [lindex $root_cells $placed]
    set width [[$inst getMaster] getWidth]
    set blocked [free_site $row $x $width]
    if {$blocked >= 0} {
      set x [expr {[$box xMin] + (($blocked - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr placed
    set x [expr {$x + 2 * $width}]
  }
  if {$placed == [llength $root_cells]} {
    break
  }
}
if {$placed < [llength $root_cells]} {
  error "clock_root: placed $placed of [llength $root_cells] root cells"
}
puts "clock_root: [llength $root_cells] cells held beside CLKOUT: [lmap inst $root_cells { $inst getName }]"
source $::env(TOP_FLOW_DIR)/channel_nets.tcl
