# PLL PORTS
# The port buffers of the PLL's configuration ports are taken out, so that each port feeds its PLL pin
# straight up the keep-out's south corridor. A buffer may not stand in the keep-out, and one outside it
# left the net to enter the keep-out from the side: global routing overflowed there by 230.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match pll_cfg_* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
utl::report "pll_ports: $removed port buffers taken out"
