# Draws the top's power grid again on a routed database, from a variant of its grid script, so that a grid
# change can be judged by sign-off's ir check before the top is built again. The signal wires stay as they
# are, so the result is for the drop alone: its DRC and routing are not judged.
# usage: REDRAW_ODB=in.odb REDRAW_PDN=pdn.tcl REDRAW_OUT=out.odb TOP_FLOW_DIR=flow/npu_top \
#          openroad -no_init -exit scripts/redraw_grid.tcl
foreach name {REDRAW_ODB REDRAW_PDN REDRAW_OUT TOP_FLOW_DIR} {
  if {![info exists ::env($name)]} { error "redraw_grid: $name is not set" }
}
read_db $::env(REDRAW_ODB)
set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS VDDPLL} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "redraw_grid: no net $name" }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
if {$removed == 0} { error "redraw_grid: the database holds no grid" }
source $::env(REDRAW_PDN)
pdngen
source $::env(TOP_FLOW_DIR)/pdn_keepout.tcl
write_db $::env(REDRAW_OUT)
utl::report "redraw_grid: $removed special wires removed, grid drawn again from $::env(REDRAW_PDN)"
