foreach script [glob $::env(FLOW_LIB_DIR)/*.tcl] {
  source $script
}

# CLOCK GATES
# Gates whose flops are many or spread wide are cloned by place before the chains are stitched, so that the
# chains follow the clones (gate_clones.tcl).
source $::env(TILE_FLOW_DIR)/gate_clones.tcl
clone_clock_gates 32 40.0

# SCAN CHAINS
# Four chains in bands from south to north, each from its scan_in on the west edge to its scan_out
# on the east edge. Flops of one clock gate follow each other, which keeps the scan inputs' hold repair
# small: stitched by place alone, 4,926 scan inputs needed hold buffers after the clock tree (run cts-tile-gated).
scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 8.0 1
estimate_parasitics -placement
