# Clock insertion and skew of the top at one corner: the eight tile clock pins, the registers on port
# paths and all of the top's registers, with the routed parasitics.
#   CLOCK_ODB, CLOCK_SPEF, CLOCK_SDC, CLOCK_LIBS (Liberty files of one corner), CLOCK_CORNER (a label)
# Exits non-zero when an input is missing or a group reaches no pin.
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_SDC CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)]} { puts "FAIL $name is not set"; exit 1 }
}
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBS)] {
  if {![file readable $file]} { puts "FAIL cannot read $file"; exit 1 }
}
set corner $::env(CLOCK_CORNER)

# DESIGN
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_parasitic_annotation

sta::worst_slack_cmd max

proc arrival_ps {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} { return "" }
  set values [dict values [dict get $times $clock]]
  return [expr {[lindex $values 0] * 1e12}]
}

proc report_group {label pins clock} {
  set times {}
  foreach pin $pins {
    set time [arrival_ps $pin $clock]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    puts "FAIL $label: no pin reached by $clock"
    return 1
  }
  set low [::tcl::mathfunc::min {*}$times]
  set high [::tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-28s %-8s %5d pins  mean %7.1f  min %7.1f  max %7.1f  skew %6.1f ps" $label $clock \
    [llength $times] $mean $low $high [expr {$high - $low}]]
  if {[llength $times] != [llength $pins]} {
    puts "FAIL $label: [expr {[llength $pins] - [llength $times]}] of [llength $pins] pins not reached by $clock"
    return 1
  }
  return 0
}

# TILE PINS
set failed 0
set tile_pins {}
# The tiles by their cell: the routed top also has repair cells whose names start with a tile's.
foreach inst [get_cells -quiet -filter "ref_name == npu_tile" *] { lappend tile_pins [sta::find_pin [get_full_name $inst]/clk] }
if {[llength $tile_pins] != 8} { puts "FAIL expected eight tile clock pins, found [llength $tile_pins]"; exit 1 }
puts "corner $corner"
incr failed [report_group "tile clock pins" $tile_pins clk_core]
foreach pin $tile_pins {
  puts [format "  %-24s %7.1f ps" [get_full_name $pin] [arrival_ps $pin clk_core]]
}

# REGISTERS
# Port registers are those that an input reaches or an output is reached from, clocks and the scan
# ports aside.
set data_inputs [get_ports -quiet * -filter "direction == input"]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs { get_full_name $port }] \
  {^(pll_ref_clk|scan_clk|scan_in.*|scan_en|test_mode)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] \
  {^(stream_clk|s_axi_aclk|scan_out.*)$}]
set registers {}
set port_registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_tile_* $inst] || $inst eq "u_pll"} { continue }
  dict set registers $inst $pin
}
# The netlist is walked through combinational cells from each data input forward and from each data
# output back, stopping at registers and macros.
set block [ord::get_db_block]
proc walk_to_registers {nets forward registers} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      # odb escapes the brackets in a name, the timer's names do not
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
        continue
      }
      if {[[$inst getMaster] isBlock]} { continue }
      foreach other [$inst getITerms] {
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
set input_nets [lmap name $data_inputs { [$block findBTerm $name] getNet }]
set output_nets [lmap name $data_outputs { [$block findBTerm $name] getNet }]
foreach name [concat [walk_to_registers $input_nets 1 $registers] [walk_to_registers $output_nets 0 $registers]] {
  dict set port_registers $name [dict get $registers $name]
}
if {[dict size $port_registers] == 0} { puts "FAIL no port register found"; exit 1 }
foreach clock {clk_core clk_axi} {
  set port_pins {}
  set all_pins {}
  dict for {name pin} $registers {
    if {[arrival_ps $pin $clock] eq ""} { continue }
    lappend all_pins $pin
    if {[dict exists $port_registers $name]} { lappend port_pins $pin }
  }
  incr failed [report_group "port registers" $port_pins $clock]
  incr failed [report_group "all top registers" $all_pins $clock]
}
exit [expr {$failed ? 1 : 0}]
