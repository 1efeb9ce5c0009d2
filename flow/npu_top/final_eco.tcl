# Netlist and supply ECO on a finished top, without any change of geometry.
#
# The first sign-off build (flow of commit f42c0a0) left two faults that its layout does not have:
# - each scan return's tile net kept the name of the scan_out port that moved to the channel buffers, so
#   the written netlist joined the two nets (loops, fighting drivers, and a bench that does not build);
# - the clock cells were held before any global connection after the tree, so their supply pins are on
#   no net, though their rails abut the rows' rails.
# This script renames each net that shares a port's name without being on that port, connects the
# supply pins of held cells, and writes the database, netlist and parasitics again. The top-final recipe
# runs it after finishing; on a flow that makes neither fault it changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# NET NAMES
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "[string map {\[ _ \] {}} [$bterm getName]]_inner"
    if {[$block findNet $name] ne "NULL"} { error "final_eco: net $name exists already" }
    $net rename $name
    utl::report "final_eco: net [$bterm getName] renamed $name"
    incr renamed
  }
}

# SUPPLY PINS OF HELD CELLS
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend held $inst
      break
    }
  }
}
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open > 0} { error "final_eco: $open supply pins still on no net" }
utl::report "final_eco: $renamed nets renamed, supply pins of [llength $held] held cells connected"

# VIEWS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
utl::report "final_eco: done"
