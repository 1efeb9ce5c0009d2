# PORT BUFFERS
# Every input port that switches meets a buffer first. The flow's port buffering leaves out the
# reference clock, as a clock, and the test ports, which the functional SDC holds by case analysis; they
# get a buffer here, beside their pin. The PLL ports stand on the south edge east of the keep-out
# (pins.tcl), since no cell may stand in the keep-out; their buffers' outputs, nets of the PLL's own pins,
# enter the keep-out along the M4 exit under the PLL (floorplan.tcl).
# The stitch changed the netlist after the placer's last parasitics estimate, so the estimate is made
# again before any buffer goes in (insert_buffer stops on a stale one, EST-0104).
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set buffered 0
set inserted 0
foreach {port cell} {
  pll_ref_clk BUFx4f_ASAP7_75t_L
  pll_cfg_en BUFx2_ASAP7_75t_L
  pll_cfg_mult[0] BUFx2_ASAP7_75t_L
  pll_cfg_mult[1] BUFx2_ASAP7_75t_L
  pll_cfg_mult[2] BUFx2_ASAP7_75t_L
  pll_cfg_mult[3] BUFx2_ASAP7_75t_L
  pll_cfg_mult[4] BUFx2_ASAP7_75t_L
  pll_cfg_mult[5] BUFx2_ASAP7_75t_L
  test_mode BUFx4_ASAP7_75t_L
  scan_en BUFx12f_ASAP7_75t_L
} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port_buffers: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    incr buffered
    continue
  }
  # Beside the pin, just inside the core.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, [lindex $core_box 0] + 0.5), [lindex $core_box 2] - 0.5)}]
  set y [expr {min(max($y, [lindex $core_box 1] + 0.5), [lindex $core_box 3] - 0.5)}]
  set net [get_nets [[$bterm getNet] getName]]
  insert_buffer -net $net -buffer_cell $cell -location [list $x $y] -buffer_name "port_buf_$inserted"
  incr inserted
}
utl::report "port_buffers: $buffered ports buffered by the flow, $inserted port buffers inserted"
