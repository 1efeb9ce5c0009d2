proc fail {message} {
  puts "FAIL $message"
  puts "VIEWS FAIL"
  exit 1
}

# A reader's error is printed above by the tool and caught here with its message code.
proc read_view {command file} {
  if {[catch {$command $file} message]} {
    fail "read $file: $message, as reported above"
  }
}

# INPUTS
foreach name {CHECK_VIEWS CHECK_PLL_VIEWS CHECK_CORNER CHECK_WRAPPER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set suffixes {SS {slow ss} TT {typ tt} FF {fast ff}}
if {![dict exists $suffixes $corner]} {
  fail "corner $corner is none of [dict keys $suffixes]"
}
lassign [dict get $suffixes $corner] top_suffix pll_suffix

set kit $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend kit_lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set top_lef $::env(CHECK_VIEWS)/npu_top.lef
set top_lib $::env(CHECK_VIEWS)/npu_top_$top_suffix.lib
set pll_lef $::env(CHECK_PLL_VIEWS)/npu_pll.lef
set pll_lib $::env(CHECK_PLL_VIEWS)/npu_pll_$pll_suffix.lib
set wrapper $::env(CHECK_WRAPPER)
puts "views of npu_top at $corner: $top_lef $top_lib $pll_lef $pll_lib"

foreach file [list {*}$kit_lefs $top_lef $top_lib $pll_lef $pll_lib $wrapper] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
  if {![file readable $file] || [file size $file] == 0} {
    fail "unreadable or empty $file"
  }
}

# READ
foreach lef [list {*}$kit_lefs $top_lef $pll_lef] {
  read_view read_lef $lef
}
read_view read_liberty $top_lib
read_view read_liberty $pll_lib
read_view read_verilog $wrapper
if {[catch {link_design npu_top_wrapper} message]} {
  fail "link npu_top_wrapper: $message"
}

# MACROS
set db [ord::get_db]
set failed 0
foreach cell {npu_top npu_pll} {
  if {[$db findMaster $cell] eq "NULL"} {
    fail "no LEF macro $cell"
  }
  if {[llength [get_lib_cells -quiet */$cell]] != 1} {
    fail "no single Liberty cell $cell"
  }
}

# RTL PORTS
# The wrapper has the RTL's ports under the same names, one bit a port.
set rtl {input 0 output 0}
set unconnected {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict incr rtl [string tolower [$bterm getIoType]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    lappend unconnected [$bterm getName]
  }
}
set rtl_total [expr {[dict get $rtl input] + [dict get $rtl output]}]
puts "rtl ports: $rtl_total ([dict get $rtl input] in, [dict get $rtl output] out)"

# LIBERTY PORTS
set liberty {input 0 output 0}
foreach pin [get_lib_pins */npu_top/*] {
  if {![$pin is_bus]} {
    dict incr liberty [get_property $pin direction]
  }
}
set liberty_text "[dict get $liberty input] in, [dict get $liberty output] out"
if {$liberty ne $rtl} {
  puts "FAIL liberty ports: $liberty_text against the RTL's [dict get $rtl input] in, [dict get $rtl output] out"
  set failed 1
} else {
  puts "PASS liberty ports: $liberty_text"
}

# LEF PINS
set master [$db findMaster npu_top]
set lef {input 0 output 0}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict incr lef [string tolower [$mterm getIoType]]
  }
}
set units [$db getDbuPerMicron]
set lef_text "[dict get $lef input] in, [dict get $lef output] out, supplies [lsort $supplies],\
  [format {%.3f x %.3f um} [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]"
if {$lef ne $rtl} {
  puts "FAIL lef pins: $lef_text against the RTL's [dict get $rtl input] in, [dict get $rtl output] out"
  set failed 1
} else {
  puts "PASS lef pins: $lef_text"
}

if {[llength $unconnected] > 0} {
  puts "FAIL connections: [llength $unconnected] wrapper ports reach no pin of npu_top,\
    first: [lrange $unconnected 0 4]"
  set failed 1
} else {
  puts "PASS connections: every wrapper port reaches its pin of npu_top"
}

# TIMING ARCS
# Clock tree path arcs have no from pin.
set arcs {}
set ports_with_arcs {}
foreach arc_set [[get_lib_cells */npu_top] timing_arc_sets] {
  dict incr arcs [$arc_set role]
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      dict set ports_with_arcs [$end name] 1
    }
  }
}
set arc_total [tcl::mathop::+ 0 {*}[dict values $arcs]]
set arc_text [join [lmap role [lsort [dict keys $arcs]] {format "%s %d" $role [dict get $arcs $role]}] ", "]
if {$arc_total == 0} {
  puts "FAIL arcs: none in $top_lib"
  set failed 1
} else {
  puts "PASS arcs: $arc_total ($arc_text)"
}
puts "NOTE arcs: [dict size $ports_with_arcs] of $rtl_total ports have one ([lsort [dict keys $ports_with_arcs]])"

if {$failed} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS npu_top $corner"
