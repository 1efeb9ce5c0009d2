# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin. The SDC is read again here because the stage that read it first has logged and
# forgotten its warnings.
proc guard_design {sdc_files} {
  set problems {}

  # CONSTRAINTS
  foreach sdc $sdc_files {
    sta::redirect_string_begin
    read_sdc $sdc
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {not found|matches nothing|no (pins|ports|cells|nets|clocks) matched} $line]} {
        lappend problems "$sdc: $line"
      }
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    lappend problems "check_setup: [lindex [split $text "\n"] 0]"
  }

  # A port that carries a generated clock (a forwarded clock) is that clock's source, which the timer
  # lists as an endpoint without a constraint and sign-off counts as constrained.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} { lappend clock_ports [get_full_name $source] }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [string trim [sta::redirect_string_end]]
  set endpoints {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $clock_ports} { lappend endpoints $name }
  }
  if {[llength $endpoints] > 0} {
    lappend problems "check_setup: [llength $endpoints] unconstrained endpoints, first [lindex $endpoints 0]"
  } elseif {$text ne "" && ![regexp {unconstrained endpoint} [lindex [split $text "\n"] 0]]} {
    lappend problems "check_setup: [lindex [split $text "\n"] 0]"
  }

  # MACROS
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend problems "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro [$inst getName] lies outside the core"
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set other [[lindex $macros $second] getBBox]
      if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
        lappend problems "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      }
    }
  }

  # SUPPLIES
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 5} {
          lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }

  foreach problem $problems {
    puts "guard: $problem"
  }
  if {[llength $problems] > 0} {
    error "guard_design: [llength $problems] problems"
  }
  puts "guard_design: constraints, macros and supplies clean"
}
