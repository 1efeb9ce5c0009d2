# The shift mode's SDC for a session that repairs timing on the top's database.
#
# In the shift mode, test_mode holds the clock gates' SE at 1, and OpenSTA then passes no rising edge
# through them, so that the registers behind them (the AXI and array registers) go unclocked and drop out
# of the mean clock arrival from which the ports count (38 ps later than sign-off's on the first routed
# top, which clocks them). So the port's case analysis is replaced by the same value on each load of its
# net behind the port and channel buffers, except the clock gates' SE pins, which are left free; it is
# set before the SDC is read, and the SDC's own line for the port is left out of the copy that is read.

# The loads of test_mode's net, behind its buffers.
proc test_mode_loads {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm test_mode] getNet]]
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Holds test_mode at its loads and writes a copy of the shift SDC without the port's line to out; returns out.
proc shift_mode_sdc {sdc out label} {
  set held 0
  set freed 0
  foreach iterm [test_mode_loads] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      incr freed
    } else {
      set_case_analysis 1 [get_pins $name]
      incr held
    }
  }
  utl::report "$label: test_mode held at $held loads, $freed clock gate SE pins left free"
  if {$freed == 0} {
    error "$label: no clock gate found on test_mode"
  }
  set in [open $sdc]
  set lines [split [read $in] "\n"]
  close $in
  set kept [lsearch -all -inline -not -exact $lines {set_case_analysis 1 [get_ports test_mode]}]
  if {[llength $kept] != [llength $lines] - 1} {
    error "$label: the shift SDC has no single line 'set_case_analysis 1 \[get_ports test_mode\]'"
  }
  set file [open $out w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $out
}
