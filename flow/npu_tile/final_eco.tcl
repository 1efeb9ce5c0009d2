# The routed tile's last setup and slew misses are mended by threshold swaps alone. A swap keeps the cell's
# footprint and pins, so no cell moves and no wire changes, and only the netlist, the DEF and the GDS are
# written again. On the first routed 139.86 um tile, sign-off found two psm outputs 2.4 ps short at SS and one
# 89-pin net in the wgt router 5.8 ps over the slew limit at FF, which an SLVT driver brought to 3.2 ps over and
# 38 RVT loads under the limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# The flat tile's names keep their brackets escaped in the database, while the timing reports print them bare.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc report_misses {label} {
  utl::report "final_eco $label: worst slack, setup then hold, and slew"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_check_types -max_slew -violators -digits 4
}

# Threshold of each cell as it stands, so that a change of anything else stops the stage.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
report_misses before

# SETUP
# Each logic cell on the data path of a setup path within the margin at SS takes the SLVT cell of its
# footprint. The margin covers the flow's extraction, which read +1.4 ps where sign-off read -2.4 ps. A path
# from an input port counts from the port: the data path had been taken to start at a register's output only,
# so an input path 0.89 ps short here (4.8 ps at sign-off) kept its cells (run route-tile-clones).
set margin 8.0
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -slack_max $margin -group_path_count 200 -endpoint_path_count 1
set text [sta::redirect_string_end]
set on_path {}
set in_data 0
set after_input_delay 0
foreach line [split $text "\n"] {
  if {[regexp {data arrival time} $line]} { set in_data 0 }
  if {$after_input_delay && [regexp {\s\S+ \(in\)$} $line]} { set in_data 1 }
  set after_input_delay [regexp {input external delay} $line]
  if {![regexp {\s(\S+)/(\w+) \((\w+)\)$} $line -> inst_name pin_name master]} { continue }
  if {$pin_name in {Q QN}} { set in_data 1; continue }
  if {$in_data && [regexp {_ASAP7_75t_(L|R)$} $master] && [lsearch -exact $on_path $inst_name] < 0} {
    lappend on_path $inst_name
  }
}
foreach inst_name $on_path {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [database_name $inst_name]] }
  if {$inst eq "NULL"} { error "final_eco: no cell $inst_name" }
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster
  set replacement [[ord::get_db] findMaster $faster]
  if {$replacement eq "NULL"} { error "final_eco: no $faster" }
  $inst swapMaster $replacement
}
utl::report "final_eco: [llength $on_path] cells on setup paths within $margin ps swapped"

# SLEW
# The driver of each net over the limit takes the SLVT cell of its footprint; where the driver is SLVT already, the
# net's loads are swapped as below. Slew is judged again after each round, up to three: a rebuild of the tile from
# its committed files left the wgt router's 89-pin net 3.2 ps over at FF after the driver's swap, since one round
# only swapped the driver.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set round_start $swapped
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} { continue }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [database_name $pin_name]] }
    if {$iterm eq "NULL"} { error "final_eco: no pin $pin_name" }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} { lappend drivers $driver }
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      set replacement [[ord::get_db] findMaster $faster]
      if {$replacement eq "NULL"} { error "final_eco: no $faster" }
      $inst swapMaster $replacement
      incr swapped
      utl::report "final_eco: [$inst getName] $master to $faster"
      continue
    }
    # A driver that is SLVT already: the net's SLVT loads take the RVT cell of their footprint, whose inputs
    # load it less, where the setup slack through them stays above the margin.
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {![$iterm isInputSignal] || ![regsub {_ASAP7_75t_SL$} $load_master {_ASAP7_75t_R} slower]} { continue }
      set output [get_pins -quiet -of_objects [get_cells [$load getName]] -filter "direction == output"]
      if {$output eq "" || [get_property [lindex $output 0] slack_max] < 3 * $margin} { continue }
      $load swapMaster [[ord::get_db] findMaster $slower]
      incr loads
    }
    incr swapped $loads
    utl::report "final_eco: $loads RVT loads on [[$driver getNet] getName]"
  }
  utl::report "final_eco: slew round $round, [expr {$swapped - $round_start}] cells swapped"
  if {$swapped == $round_start} { break }
}
utl::report "final_eco: $swapped slew drivers and loads swapped"

# Nothing but masters of one footprint may have changed.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "final_eco: new cell $name" }
  lassign [dict get $before $name] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { error "final_eco: $name moved" }
  if {$master ne [[$inst getMaster] getName]} {
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
      error "final_eco: $name changed its footprint"
    }
    incr changed
  }
}
report_misses after
utl::report "final_eco: $changed cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
utl::report "final_eco: done"
