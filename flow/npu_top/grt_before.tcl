# Repair clones no gate once the clock tree exists, since cloning ignores held clock buffers (cts_after.tcl).
set ::env(SKIP_GATE_CLONING) 1

# The first route hands any overflow left after its rounds to detailed routing (GLOBAL_ROUTE_ARGS), but the
# incremental routes after each repair stop on it (GRT-0232), so they get the same allowance.
if {[info commands ::global_route_flow] eq ""} {
  rename ::global_route ::global_route_flow
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_flow {*}$args
  }
}
