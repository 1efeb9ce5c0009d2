# Writes the floorplan facts of a database as plain lines for check_floorplan.py
# usage: openroad -no_init -exit scripts/dump_layout.tcl  with LAYOUT_ODB and LAYOUT_DUMP set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_DUMP) w]

proc microns {box} {
  global units
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# OUTLINE
puts $out "DIE [microns [$block getDieArea]]"
puts $out "CORE [microns [$block getCoreArea]]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "INST [$inst getName] [$master getName] [$master getType] [microns [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]"
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set shapes [$iterm getGeometries]
      if {[llength $shapes] == 0} {
        continue
      }
      puts $out "MPIN [$inst getName] [[$iterm getMTerm] getName] [microns [$iterm getBBox]]"
    }
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set layer "-"
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  puts $out "PIN [$bterm getName] [$bterm getIoType] $layer [microns $box]"
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "PBLOCK $kind [microns [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "RBLOCK [[$box getTechLayer] getName] [microns $box]"
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to the net that feeds a scan_out port. Hold
# repair and port buffering put buffers on the scan paths, and repeaters carry a chain back from the far tile
# column, so each step is followed through up to 64 buffers: without the HB delay cells, the shift-mode hold
# repair of the fifth top strung more than 16 BUFx2 cells between some flops.
proc buffered_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[buffered_nets [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $nets
}

proc scan_successor {net depth} {
  foreach reached [buffered_nets $net $depth] {
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list $inst $iterm]
      }
    }
  }
  return {}
}

proc block_successor {net depth} {
  foreach reached [buffered_nets $net $depth] {
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        return [$inst findITerm "scan_out\[$index\]"]
      }
    }
  }
  return ""
}

set scan_out_nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    dict set scan_out_nets [$bterm getName] [$bterm getNet]
  }
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set blocks 0
  set last_flop "-"
  set visited {}
  while {1} {
    set next ""
    set through ""
    set found [scan_successor $net 64]
    if {[llength $found] > 0} {
      set next [lindex $found 0]
    } else {
      set through [block_successor $net 64]
    }
    if {$through ne "" && $next eq ""} {
      # a hardened block carries the chain on to its own scan output
      set key "[[$through getInst] getName]/[[$through getMTerm] getName]"
      if {[dict exists $visited $key]} {
        break
      }
      dict set visited $key 1
      incr blocks
      set net [$through getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last_flop [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set end_port "-"
  set reached [buffered_nets $net 64]
  dict for {out_port out_net} $scan_out_nets {
    if {$out_net in $reached} {
      set end_port $out_port
    }
  }
  puts $out "CHAIN $port $length $blocks $end_port $last_flop"
}

puts $out "END"
close $out
