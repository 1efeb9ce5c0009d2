# The routed tile's register clock insertion at one corner: the mean, shortest and longest arrival of the
# active edge at the clock pins of its registers, from the clk pin with no latency, on the extracted wires,
# with the clock pin's slew that the timing views take. SRAM clock pins and clock gates are left out, as
# sign-off's mean arrival leaves them out. The top balances its own registers to the mean (cts_after.tcl),
# since the tile views state only the shortest and longest clock path, whose midpoint need not be the mean.
# Writes the line "<corner> <registers> <mean> <min> <max>" in ps to TILE_INSERTION_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl
load_design 6_final.odb 6_final.sdc
if {[llength $::env(CORNERS)] != 1} { error "clock_insertion: one corner a session, not '$::env(CORNERS)'" }
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set times {}
foreach pin [sta::all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fake* $ref]} { continue }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} { error "clock_insertion: no active edge at [get_full_name $pin]" }
  set found [::clock_arrival::at_vertex $vertex $edge 1]
  if {![dict exists $found clk_core $corner]} { error "clock_insertion: no clk_core arrival at [get_full_name $pin] at $corner" }
  lappend times [expr {[dict get $found clk_core $corner] * 1e12}]
}
set count [llength $times]
if {$count < 1000} { error "clock_insertion: only $count register clock pins found" }
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set line [format "%s %d %.1f %.1f %.1f" $corner $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
set out [open $::env(TILE_INSERTION_OUT) w]
puts $out $line
close $out
utl::report "clock_insertion: $line"
