proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set project [setting FLAT_PROJECT [file normalize [file join [file dirname [info script]] ..]]]

# A run that can't finish stops here with a FAIL line and exit code 1.
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc mark {stage} {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "time %s %.0f s, peak %.1f GB" $stage [expr {[clock milliseconds] / 1000.0 - $::started}] [expr {$peak / 1e6}]]
}
set started [expr {[clock milliseconds] / 1000.0}]

proc require_file {path} {
  if {![file readable $path]} { stop "missing file $path" }
  return $path
}

# Runs a command with its messages captured, and stops on any warning or error among them.
proc quietly {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { stop "$what: $message" }
  if {[regexp -line {^(Warning|Error).*$} $text line]} { stop "$what: $line" }
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top [setting FLAT_TOP npu_top]
set tile [setting FLAT_TILE npu_tile]
set top_netlist [setting FLAT_TOP_NETLIST $project/build/npu_top/final.v]
set top_spef [setting FLAT_TOP_SPEF $project/build/npu_top/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $project/build/npu_tile/final.v]
set tile_spef [setting FLAT_TILE_SPEF $project/build/npu_tile/final.spef]
set sdc [setting FLAT_SDC $project/constraints/$top.$mode.sdc]
set out [setting FLAT_OUT $project/build/flat_timing/$mode.$corner]
set estimate [setting FLAT_TOP_ESTIMATE 0]
set path_count [setting FLAT_PATH_COUNT 10]

# Setup is checked at the slow corner, hold at both.
switch -- $corner {
  SS { set checks {setup hold}; set pll_view ss }
  FF { set checks {hold}; set pll_view ff }
  default { stop "FLAT_CORNER must be SS or FF, not $corner" }
}
if {$mode ni {func shift}} { stop "FLAT_MODE must be func or shift, not $mode" }
file mkdir $out

# LIBRARIES
# The kit's lists for the three flavours that the flow maps to, the typical SRAM views and the PLL's own.
set kit_lib [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $group _] family suffix
    read_liberty [require_file $kit_lib/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$suffix]
  }
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty [require_file $kit_lib/$sram.lib]
}
read_liberty [require_file $project/views/npu_pll_$pll_view.lib]

# NETLISTS
# The tile's netlist defines its module, so every tile instance is linked to gates. The tile's
# Liberty abstract is never read.
quietly "netlist $tile_netlist" read_verilog [require_file $tile_netlist]
quietly "netlist $top_netlist" read_verilog [require_file $top_netlist]
quietly "link $top" link_design -no_black_boxes $top

set tiles [get_cells -filter "ref_name == $tile" *]
if {![llength $tiles]} { stop "no instance of $tile in $top" }
foreach instance $tiles {
  if {![get_property $instance is_hierarchical]} { stop "[get_full_name $instance] is not linked to the netlist of $tile" }
}
set unlinked 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $instance liberty_cell] eq ""} {
    puts "unlinked [get_full_name $instance] ([get_property $instance ref_name])"
    incr unlinked
  }
}
if {$unlinked} { stop "$unlinked leaf instances have no Liberty cell" }
mark link
puts "linked $top with [llength $tiles] instances of $tile, [sta::network_leaf_instance_count] leaf instances"

# PARASITICS
# The top's SPEF comes first. Reading it makes a new network for each of its nets, which would drop
# the part of a port net that a tile's SPEF had already added.
if {$estimate} {
  puts "NOTE top without parasitics (estimate)"
} else {
  quietly "SPEF $top_spef" read_spef [require_file $top_spef]
}
foreach instance $tiles {
  quietly "SPEF $tile_spef for [get_full_name $instance]" read_spef -path [get_full_name $instance] [require_file $tile_spef]
}

mark parasitics

# Every driver with a load must be annotated in full. Without the top's SPEF, the top's nets and the
# tile nets that leave through a tile port are excused.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report

set tile_names [lmap instance $tiles {get_full_name $instance}]

# The tile instance that holds a pin, or top.
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $first in $::tile_names} { return $first }
  return top
}

set missing [dict create tile 0 top 0 excused 0 loadless 0]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    # A pin without a net (a tree's dummy load) reads as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    # A driver whose net reaches no load, such as a tie on a tile output that the top leaves open, times
    # nothing; the tile's SPEF names that net by its port, which the flat session does not match.
    # The timing graph is flat, so a driver's wire edges reach its loads across the levels.
    if {[get_property $pin direction] eq "output"} {
      set vertex [lindex [$pin vertices] 0]
      set edges [$vertex out_edge_iterator]
      set fanout [$edges has_next]
      $edges finish
      if {!$fanout} {
        dict incr missing loadless
        continue
      }
    }
  } elseif {[llength [get_ports -quiet $name]]} {
    # An input port that nothing reads drives no load. Its net has the port's name.
    set net [get_nets -quiet $name]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] == 0} continue
    set net ""
  } else {
    stop "annotation report names $name, which is no pin or port"
  }
  set level [expr {[owner $name] eq "top" ? "top" : "tile"}]
  if {$estimate && ($level eq "top" || ($section eq "partial" && [llength [get_pins -quiet [get_full_name $net]]]))} {
    dict incr missing excused
    continue
  }
  if {[dict get $missing $level] < 20} { puts "unannotated $section $name" }
  dict incr missing $level
}
puts "annotation: tile drivers missing [dict get $missing tile], top drivers missing [dict get $missing top], excused [dict get $missing excused], drivers of no load [dict get $missing loadless]"
if {[dict get $missing tile] || [dict get $missing top]} {
  stop "parasitics annotate less than the netlist (tile [dict get $missing tile], top [dict get $missing top] drivers)"
}

mark annotation

# CONSTRAINTS
# SIGNOFF_MODE selects the SDC's sign-off case analysis, and a built tree makes it take its port
# budgets from the propagated clocks.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# TEST PORTS AT THE CLOCK GATES
# In shift mode the SDC holds test_mode and scan_en at 1. test_mode reaches the top's clock gates' SE
# pins and scan_en those of the tiles' gates, and OpenSTA then passes only the falling edge from a
# gate's CLK to its GCLK, so the registers behind the top's array gate and behind every tile gate went
# untimed (66,288 unconstrained endpoints with scan_en held, run route-top-clones). Each port's constant
# is set instead on every leaf pin that it reaches through buffers and inverters, inside the tiles too,
# except the clock gates' SE pins, which pass the clock at either value, and the SDC is read without its
# own line for the port. This is done before the SDC is read, since the SDC takes its port reference
# from the registers' mean clock arrival then: read with the port held, the registers behind the gates
# dropped out of that mean, and the reference was an ungated reset register 44 ps before the mean of
# all registers (run route-top-eighth, shift mode at SS).
set held_ports {test_mode scan_en}
set open_gates {}
set constant_enables {}
proc hold_beside_clock_gates {port value} {
  set held {0 {} 1 {}}
  set gates 0
  set frontier [list [list [sta::get_port_pin [get_ports $port]] $value]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] driver value
    set frontier [lrange $frontier 1 end]
    # The timing graph is flat, so a driver's wire edges reach its loads inside the tiles.
    set edges [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set pin [$edge to_pin]
      if {[$pin is_top_level_port]} {
        dict lappend held $value $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # Liberty tells the buffers, so the hold buffers (HB4xp67) that repair put in front of 7 of the
      # tile's gates are followed too.
      set function [get_property $cell liberty_cell]
      if {[$function is_buffer] || [$function is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend frontier [list $output [expr {[$function is_inverter] ? !$value : $value}]]
      } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"} {
        incr gates
        if {$value} { lappend ::open_gates $cell }
      } else {
        dict lappend held $value $pin
      }
    }
    $edges finish
  }
  dict for {level pins} $held {
    if {[llength $pins]} { set_case_analysis $level $pins }
  }
  puts "$port held at [llength [concat {*}[dict values $held]]] pins beside $gates clock gates' SE"
}

if {$mode eq "shift"} {
  set file [open [require_file $sdc]]
  set lines [split [read $file] \n]
  close $file
  foreach port $held_ports {
    hold_beside_clock_gates $port 1
    set line "set_case_analysis 1 \[get_ports $port\]"
    set kept [lsearch -all -inline -not -exact $lines $line]
    if {[llength $kept] != [llength $lines] - 1} { stop "$sdc has no single line '$line'" }
    set lines $kept
  }
  set sdc $out/shift_without_test_ports.sdc
  set file [open $sdc w]
  puts -nonewline $file [join $lines \n]
  close $file
}

# PORT REFERENCE
# The top's SDC counts its port budgets from the register nearest its registers' mean clock arrival
# (at_mean_arrival). In the top's own sign-off the tiles are blocks, so that mean is over the top's
# registers alone; flat, it would take in the tiles' 58,944 registers too, and the reference moved 13 ps
# later at SS in the shift mode (run route-top-eighth). The flat run reads a copy of the SDC in which the
# reference is found among the top's registers only, as sign-off finds it.
proc flat_top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { stop "flat_top_mean_arrival: $clock reaches no register" }
  set times {}
  dict for {pin corners} $pins {
    if {[owner [sta::get_full_name $pin]] ne "top"} continue
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  if {![dict size $times]} { stop "flat_top_mean_arrival: $name reaches no register of the top" }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $pins {
    if {[owner [sta::get_full_name $pin]] ne "top"} continue
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { stop "flat_top_mean_arrival: $name reaches every register of the top inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}
set file [open [require_file $sdc]]
set text [read $file]
close $file
set references [regsub -all {\[at_mean_arrival } $text {[flat_top_mean_arrival } text]
set sdc_copy $out/[file rootname [file tail $sdc]]_top_reference.sdc
set file [open $sdc_copy w]
puts -nonewline $file $text
close $file
puts "port references: $references in $sdc_copy"
quietly "SDC $sdc" read_sdc $sdc_copy
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] { puts "port reference $name" }
if {$mode eq "shift"} {
  # The held ports then drive the gates' SE pins, which need a clock to be timed: they are taken as
  # launched by the scan clock. So are the two resets, which the shift SDC bounds by a maximum delay
  # alone, as the functional SDC gives them their own clock at no delay; otherwise the synchronizers'
  # first stages read as unconstrained endpoints. A design without those resets (the self-test's toy)
  # has none to clock, and a reset that is missing leaves its synchronizer unconstrained, which fails below.
  set_input_delay -clock clk_scan 0 [get_ports $held_ports]
  set resets [get_ports -quiet {rst_n s_axi_aresetn}]
  if {[llength $resets]} { set_input_delay -clock clk_scan 0 $resets }
  # Both ports stand at 1 for the whole of this mode, which the SDC states by case analysis, so sign-off
  # times no path from them; they get a clock here only so that the gates' SE pins are constrained, and no hold.
  set_false_path -hold -from [get_ports $held_ports]
}

# CLOCK GATES WITH A CONSTANT ENABLE
# A constant ENA makes OpenSTA hold GCLK constant whatever SE is. In the tiles of column 3 the top's
# east-edge ties hold 12 gates' ENA at 0, so in shift mode, where SE at 1 opens them, the scan inputs
# that follow their flops on the chains read as unconstrained, and in the functional mode, where those
# flops never clock, 638 such scan inputs did (the tile's final netlist with the placed top). Every gate
# with a constant ENA therefore gets a don't-care ENA in both modes, so that its registers are timed as
# if it passed the clock. In the functional mode that times paths that never occur, which can only add
# misses. The timer then warns once for each such pin that the propagated value differs, and the pin,
# which carries no path, is left out of the unconstrained endpoints below by name.
set gate_count 0
foreach cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  incr gate_count
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend constant_enables $pin }
}
if {[llength $constant_enables]} {
  set_logic_dc $constant_enables
  sta::redirect_string_begin
  sta::pin_sim_logic_value [lindex $constant_enables 0]
  set sim_messages [sta::redirect_string_end]
  set differing [regexp -all -line {^Warning 1521: propagated logic value [01] differs from constraint value of X on pin \S+/ENA\.$} $sim_messages]
  set messages [regexp -all -line {^(Warning|Error)} $sim_messages]
  if {$differing != [llength $constant_enables] || $messages != $differing} {
    puts $sim_messages
    stop "don't-care ENA at [llength $constant_enables] clock gates gave $differing expected and [expr {$messages - $differing}] other messages"
  }
}
puts "ENA set to don't care at [llength $constant_enables] of $gate_count clock gates, [llength $open_gates] of them opened by SE"
set excused_enables [lmap pin $constant_enables {get_full_name $pin}]

# The kit's SRAM views are typical only, so their delays carry 10% either way, as in the tile's
# constraints, which are not read here.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

mark constraints

# Registers without a clock, loops and clocks that don't reach their sources leave paths unchecked.
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set unchecked [sta::redirect_string_end]
set report [open $out/check_setup.rpt w]
puts $report $unchecked
close $report
if {[string trim $unchecked] ne ""} {
  puts [string range $unchecked 0 2000]
  stop "check_setup: [lindex [split [string trim $unchecked] \n] 0]"
}

# A clock that reaches a register with only its inactive edge passes the check above and leaves the
# register's paths unconstrained, so every unconstrained endpoint fails the run.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set report [open $out/unconstrained.rpt w]
puts $report $unconstrained
close $report
set open_ends [lmap line [regexp -all -inline -line {^  \S+$} $unconstrained] {string trim $line}]
# A port that carries a generated clock (a forwarded clock) is that clock's source, which the timer lists as an
# endpoint without a constraint and sign-off counts as constrained.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} { lappend clock_ports [get_full_name $source] }
  }
}
set open_ends [lmap name $open_ends { expr {$name in $clock_ports ? [continue] : $name} }]
set open_ends [lmap name $open_ends { expr {$name in $excused_enables ? [continue] : $name} }]
if {[llength $excused_enables]} { puts "unconstrained endpoints: [llength $excused_enables] don't-care clock gate enables left out" }
if {[llength $open_ends]} {
  set in_tiles 0
  foreach name $open_ends {
    if {[owner $name] ne "top"} { incr in_tiles }
  }
  stop "[llength $open_ends] unconstrained endpoints, $in_tiles of them in tiles, such as [lindex $open_ends 0]"
}

# REPORTS
proc nanoseconds {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return - }
  return [format %.3f [expr {[sta::time_ui_sta $value] * 1e9}]]
}

set figures [open $out/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "parasitics [expr {$estimate ? "estimate" : "extracted"}]"
set misses 0
# Setup stands for every late check (setup, recovery, clock gating and max_delay), hold for every early one.
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [nanoseconds [worst_slack -$side]]
  set total [nanoseconds [total_negative_slack -$side]]
  set failing [sta::endpoint_violation_count $side]
  puts $figures "${check}_wns_ns $worst"
  puts $figures "${check}_tns_ns $total"
  puts $figures "${check}_failing $failing"

  # Each endpoint is counted once, in the class of its worst path, which is where that path starts
  # and ends. A class's better paths to an endpoint that another class owns are not counted.
  set classes {inside_tile tile_to_tile tile_to_top top_to_tile top_only}
  set ends [dict create]
  foreach class $classes { dict set ends $class {} }
  foreach pin [sta::endpoints] {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL"} continue
    set finish [get_full_name $pin]
    set from [owner [get_full_name [[$path start_path] pin]]]
    set to [owner $finish]
    if {$from eq "top"} {
      set class [expr {$to eq "top" ? "top_only" : "top_to_tile"}]
    } elseif {$to eq "top"} {
      set class tile_to_top
    } else {
      set class [expr {$from eq $to ? "inside_tile" : "tile_to_tile"}]
    }
    dict lappend ends $class [list [$path slack] $pin]
  }

  sta::redirect_file_begin $out/$check.rpt
  puts "$check at $corner in $mode mode[expr {$estimate ? ", top without parasitics (estimate)" : ""}]\n"
  puts [format "%-14s %10s %10s %8s %9s" class wns_ns tns_ns failing endpoints]
  foreach class $classes {
    dict set ends $class [lsort -real -index 0 [dict get $ends $class]]
    set class_worst -
    set class_total 0.0
    set class_failing 0
    foreach end [dict get $ends $class] {
      set slack [lindex $end 0]
      if {$class_worst eq "-"} { set class_worst [format %.3f [expr {$slack * 1e9}]] }
      if {$slack >= 0} break
      set class_total [expr {$class_total + $slack}]
      incr class_failing
    }
    set class_total [format %.3f [expr {$class_total * 1e9}]]
    puts [format "%-14s %10s %10s %8d %9d" $class $class_worst $class_total $class_failing [llength [dict get $ends $class]]]
    puts $figures "${check}_${class}_wns_ns $class_worst"
    puts $figures "${check}_${class}_tns_ns $class_total"
    puts $figures "${check}_${class}_failing $class_failing"
  }

  foreach class $classes {
    set worst_ends [lrange [dict get $ends $class] 0 [expr {$path_count - 1}]]
    if {![llength $worst_ends]} continue
    puts "\n[string toupper $class]"
    report_checks -path_delay $side -to [lmap end $worst_ends {lindex $end 1}] -format end \
      -group_path_count $path_count -endpoint_path_count 1
  }
  puts "\nWORST PATHS"
  report_checks -path_delay $side -format end -group_path_count $path_count
  puts "\nWORST PATH"
  set worst_end [lindex [lsort -real -index 0 [concat {*}[dict values $ends]]] 0]
  if {[llength $worst_end]} {
    report_checks -path_delay $side -to [lindex $worst_end 1] -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1
  }
  sta::redirect_file_end

  mark $check
  set verdict [expr {$failing ? "FAIL" : "PASS"}]
  if {$failing} { incr misses }
  puts "$verdict $check $mode $corner wns $worst ns tns $total ns failing $failing[expr {$estimate ? " (top without parasitics, estimate)" : ""}]"
}
close $figures

# A timing miss exits with 2, apart from a run that can't finish (1).
if {$misses} { exit 2 }
