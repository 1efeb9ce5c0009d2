# Repair clones no gate once the clock tree exists, since cloning ignores held clock buffers (cts_after.tcl).
set ::env(SKIP_GATE_CLONING) 1
