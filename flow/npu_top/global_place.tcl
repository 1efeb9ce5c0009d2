source $::env(FLOW_LIB_DIR)/guards.tcl
source $::env(FLOW_LIB_DIR)/scan_chains.tcl

# SCAN CHAINS
# The tiles' chains are wired row by row in the RTL to scan_out[7:0]. The top's own scan flops form two
# more chains, south and north, from scan_in[9:8] on the west edge to scan_out[9:8].
scan_stitch {scan_in[8] scan_in[9]} {scan_out[8] scan_out[9]}
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl

# Buffers that the timing-driven placer and the stitch added get their supplies before the guard looks.
global_connect
guard_design [list $::env(TOP_SDC_FILE)]
