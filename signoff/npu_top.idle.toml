include = "signoff/npu_top.toml"
name = "npu_top-$window"

# Power over one window of the workload's run, between the FIGURE times that the bench prints: -D window=load for
# the layer, -D window=idle for the thousand cycles between frames.
[vars]
window = "idle"

[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
