read_db $::env(KEEPOUT_BASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set cases $::env(KEEPOUT_CASES)
set pll [$block findInst u_pll]

proc at {um} {
  global units
  return [expr {round($um * $units)}]
}

# CLEAN COPY
# The flow buffers every input port, so the PLL's configuration ports on the south edge drive buffers outside
# the keep-out. Each such buffer is taken out and its loads joined to the port's net, as a flow would leave them
# with the PLL's ports left unbuffered.
foreach iterm [$pll getITerms] {
  set buffered [$iterm getNet]
  if {$buffered eq "NULL" || [$buffered getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$buffered getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq $pll} {
    continue
  }
  set buffer [$driver getInst]
  set inputs [lmap pin [$buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] != 1} {
    continue
  }
  set port_net [[lindex $inputs 0] getNet]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] == 0} {
    continue
  }
  foreach load [$buffered getITerms] {
    if {[$load getInst] ne $buffer} {
      $load connect $port_net
    }
  }
  puts "bypassed [$buffer getName] on [$port_net getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}
write_db $cases/clean.odb

# CELL INSIDE
# A logic cell goes into the margin between the PLL body and the keep-out's north edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getId] != [$pll getId]} {
    break
  }
}
set home [$inst getLocation]
$inst setLocation [at 30.0] [at 53.0]
puts "moved [$inst getName] to (30, 53)"
write_db $cases/cell_inside.odb
$inst setLocation {*}$home

# WIRE INSIDE
# An M2 segment crosses the keep-out's east margin and steps up to M3 inside it.
set own [lmap iterm [$pll getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getName] ni $own} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [at 75.0] [at 30.024]
$encoder addPoint [at 55.008] [at 30.024]
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [at 55.008] [at 40.032]
$encoder end
puts "drew [$net getName] from (75, 30) into the keep-out"
write_db $cases/wire_inside.odb
