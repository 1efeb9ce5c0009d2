source $::env(TOP_FLOW_DIR)/keepout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set keepout [pll_keepout]
set pin_depth 0.3

# PLL PORTS
# Each sits on the south edge straight under its PLL pin, on the same M5 track, so that its route
# runs up the keep-out's south corridor. They keep no port buffer (pll_ports.tcl): one outside the
# keep-out left the net to enter it from the side, where the routing blockage leaves no gap.
set pll_ports {
  pll_ref_clk REFCLK
  pll_cfg_en EN
  pll_cfg_mult[0] MULT[0]
  pll_cfg_mult[1] MULT[1]
  pll_cfg_mult[2] MULT[2]
  pll_cfg_mult[3] MULT[3]
  pll_cfg_mult[4] MULT[4]
  pll_cfg_mult[5] MULT[5]
}
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  error "pins: no instance u_pll"
}
foreach {port pin} $pll_ports {
  set iterm [$pll findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size [list $width $pin_depth] -force_to_die_boundary
}

# STREAM AND SCAN PORTS
# West edge above the keep-out, beside the ingress and egress in the west column.
set west_low [expr {[lindex $keepout 3] + 2.0}]
set west_high [expr {$die_height - 5.0}]
set west_ports [get_ports {ifm_in_* wgt_in_* ofm_out_* stream_clk scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_low-$west_high

# AXI, INTERRUPT AND RESET
# South edge east of the keep-out, under the west column and the first tile column.
set south_low [expr {[lindex $keepout 2] + 2.0}]
set south_high 200.0
set south_ports [get_ports {s_axi_* irq rst_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$south_high
