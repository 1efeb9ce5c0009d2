kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x28 = 0.3

[[goal]]
figure = "die_area_um2"
max = 19600
