foreach script [glob $::env(FLOW_LIB_DIR)/*.tcl] {
  source $script
}

# CLOCK WIRES
# Clock nets are routed on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins leave the clock net here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
  foreach inst [find_macros_of_master $master] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
utl::report "cts_before: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# CLOCK GATES AS LEAVES
# A clock gate drives its own flops straight, as a leaf of the register tree, so the tree builder builds no
# tree below it. Below every gate it had built two levels of BUFx24, 941 buffers in all, whose delay moved by
# up to 50 ps at FF between placement and global routing, and hold repair on global-route parasitics then
# broke setup by 256 ps (run route-tile-gated). The placement step cloned the gates whose flops were many or
# spread wide (gate_clones.tcl), so every gate is a leaf here. Each gate is sized by its output slew at SS on
# the placement estimate: the smallest of ICGx2, x3, x4, x5 and x8DC that keeps it at 25 ps. The estimate
# reads about half of what global routing reads on these nets: with every gate at ICGx8DC, whose estimate
# was at most 32 ps, the global-route parasitics gave up to 78.1 ps at SS (run route-tile-clones).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set gate_slew_limit 25.0
# Before the tree the clock net is one unbuffered net whose slew (about 5 ns) would swamp the gates' own:
# each gate's clock input is given 50 ps while it is sized, what the tree's leaves delivered to the gates at
# SS on the global-route parasitics (47 to 54 ps). Sized with 20 ps there, gates of five to eight flops
# spread over 27 to 38 um kept ICGx2 or ICGx3 and read 76 to 87 ps at their flops on the global-route
# parasitics (run route-tile-clones).
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
foreach scene {slow fast} { set_assigned_transition -scene $scene 50 $gate_clocks }
set gated_nets {}
set sized [dict create]
set worst_gate_slew 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  foreach size $gate_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
    if {$slew <= $gate_slew_limit} { break }
  }
  dict incr sized $size
  if {$slew > $worst_gate_slew} { set worst_gate_slew $slew }
  lappend gated_nets [$net getName]
}
sta::remove_delay_slew_annotations
if {[llength $gated_nets] > 0} {
  set_cts_config -skip_nets $gated_nets
}
utl::report [format "cts_before: %d clock gates as leaves of the register tree, sizes %s, worst gate slew %.1f ps at SS" \
  [llength $gated_nets] $sized $worst_gate_slew]
