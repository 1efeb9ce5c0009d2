foreach script [glob $::env(FLOW_LIB_DIR)/*.tcl] {
  source $script
}

# SCAN FLOPS
# The three npu_sync instances keep their flops: the first stage samples an asynchronous input, and
# both stages clear asynchronously, which no SDFH can do. The clock root's two gate enables stay out
# of the chains too: they are clocked about 300 ps ahead of the chains' registers (cts_after.tcl), so
# a shift into the next register would need that much hold delay, and test mode holds both gates open.
scan_swap_flops scan_en {*_sync.* u_clock_root.*}
