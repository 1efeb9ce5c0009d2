include = "signoff/npu_top.limits.toml"
design = "design.json"

# The tile's views are written from its placed database by make top-tile-abstract; -D tile_views=FOLDER
# points at another abstract.
[vars]
tile_views = "build/npu_tile/views"

[files]
synth = "build/npu_top/synth.v"
odb = "build/npu_top/final.odb"
gds = "build/npu_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/npu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_top.shift.sdc"]

# MACROS
# The PLL is a black box with views written from its data sheet.
[[macro]]
name = "npu_pll"
lef = "views/npu_pll.lef"
lib = { slow = "views/npu_pll_ss.lib", typical = "views/npu_pll_tt.lib", fast = "views/npu_pll_ff.lib" }
model = ["tb/models/npu_pll.sv"]

[[macro]]
name = "npu_tile"
lef = "$tile_views/npu_tile.lef"
gds = "build/npu_tile/final.gds"
lib = { slow = "$tile_views/npu_tile_slow.lib", typical = "$tile_views/npu_tile_typ.lib", fast = "$tile_views/npu_tile_fast.lib" }

# The tiles' SRAMs, with the project's own models, since the kit ships none that fits.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# POWER
# The bumps as feed points on the M9 straps under each 16 um pad, a bump every 50 um for each core rail,
# both arrays centred on the die, and two for VDDPLL over the PLL. The lists are written by
# flow/npu_top/bumps.tcl from the grid.
[power]
sources.VDD = [
  ["M9", 38.860, 106.440], ["M9", 38.860, 110.440], ["M9", 38.860, 114.440], ["M9", 38.860, 118.440], ["M9", 30.860, 106.440], ["M9", 30.860, 110.440], ["M9", 30.860, 114.440], ["M9", 30.860, 118.440],
  ["M9", 38.860, 156.440], ["M9", 38.860, 160.440], ["M9", 38.860, 164.440], ["M9", 38.860, 168.440], ["M9", 30.860, 156.440], ["M9", 30.860, 160.440], ["M9", 30.860, 164.440], ["M9", 30.860, 168.440],
  ["M9", 38.860, 206.440], ["M9", 38.860, 210.440], ["M9", 38.860, 214.440], ["M9", 38.860, 218.440], ["M9", 30.860, 206.440], ["M9", 30.860, 210.440], ["M9", 30.860, 214.440], ["M9", 30.860, 218.440],
  ["M9", 38.860, 256.440], ["M9", 38.860, 260.440], ["M9", 38.860, 264.440], ["M9", 38.860, 268.440], ["M9", 30.860, 256.440], ["M9", 30.860, 260.440], ["M9", 30.860, 264.440], ["M9", 30.860, 268.440],
  ["M9", 86.860, 10.440], ["M9", 86.860, 14.440], ["M9", 86.860, 18.440], ["M9", 78.860, 10.440], ["M9", 78.860, 14.440], ["M9", 78.860, 18.440],
  ["M9", 86.860, 56.440], ["M9", 86.860, 60.440], ["M9", 86.860, 64.440], ["M9", 86.860, 68.440], ["M9", 78.860, 56.440], ["M9", 78.860, 60.440], ["M9", 78.860, 64.440], ["M9", 78.860, 68.440],
  ["M9", 86.860, 106.440], ["M9", 86.860, 110.440], ["M9", 86.860, 114.440], ["M9", 86.860, 118.440], ["M9", 78.860, 106.440], ["M9", 78.860, 110.440], ["M9", 78.860, 114.440], ["M9", 78.860, 118.440],
  ["M9", 86.860, 156.440], ["M9", 86.860, 160.440], ["M9", 86.860, 164.440], ["M9", 86.860, 168.440], ["M9", 78.860, 156.440], ["M9", 78.860, 160.440], ["M9", 78.860, 164.440], ["M9", 78.860, 168.440],
  ["M9", 86.860, 206.440], ["M9", 86.860, 210.440], ["M9", 86.860, 214.440], ["M9", 86.860, 218.440], ["M9", 78.860, 206.440], ["M9", 78.860, 210.440], ["M9", 78.860, 214.440], ["M9", 78.860, 218.440],
  ["M9", 86.860, 256.440], ["M9", 86.860, 260.440], ["M9", 86.860, 264.440], ["M9", 86.860, 268.440], ["M9", 78.860, 256.440], ["M9", 78.860, 260.440], ["M9", 78.860, 264.440], ["M9", 78.860, 268.440],
  ["M9", 134.860, 10.440], ["M9", 134.860, 14.440], ["M9", 134.860, 18.440], ["M9", 126.860, 10.440], ["M9", 126.860, 14.440], ["M9", 126.860, 18.440],
  ["M9", 134.860, 56.440], ["M9", 134.860, 60.440], ["M9", 134.860, 64.440], ["M9", 134.860, 68.440], ["M9", 126.860, 56.440], ["M9", 126.860, 60.440], ["M9", 126.860, 64.440], ["M9", 126.860, 68.440],
  ["M9", 134.860, 106.440], ["M9", 134.860, 110.440], ["M9", 134.860, 114.440], ["M9", 134.860, 118.440], ["M9", 126.860, 106.440], ["M9", 126.860, 110.440], ["M9", 126.860, 114.440], ["M9", 126.860, 118.440],
  ["M9", 134.860, 156.440], ["M9", 134.860, 160.440], ["M9", 134.860, 164.440], ["M9", 134.860, 168.440], ["M9", 126.860, 156.440], ["M9", 126.860, 160.440], ["M9", 126.860, 164.440], ["M9", 126.860, 168.440],
  ["M9", 134.860, 206.440], ["M9", 134.860, 210.440], ["M9", 134.860, 214.440], ["M9", 134.860, 218.440], ["M9", 126.860, 206.440], ["M9", 126.860, 210.440], ["M9", 126.860, 214.440], ["M9", 126.860, 218.440],
  ["M9", 134.860, 256.440], ["M9", 134.860, 260.440], ["M9", 134.860, 264.440], ["M9", 134.860, 268.440], ["M9", 126.860, 256.440], ["M9", 126.860, 260.440], ["M9", 126.860, 264.440], ["M9", 126.860, 268.440],
  ["M9", 182.860, 10.440], ["M9", 182.860, 14.440], ["M9", 182.860, 18.440], ["M9", 174.860, 10.440], ["M9", 174.860, 14.440], ["M9", 174.860, 18.440],
  ["M9", 182.860, 56.440], ["M9", 182.860, 60.440], ["M9", 182.860, 64.440], ["M9", 182.860, 68.440], ["M9", 174.860, 56.440], ["M9", 174.860, 60.440], ["M9", 174.860, 64.440], ["M9", 174.860, 68.440],
  ["M9", 182.860, 106.440], ["M9", 182.860, 110.440], ["M9", 182.860, 114.440], ["M9", 182.860, 118.440], ["M9", 174.860, 106.440], ["M9", 174.860, 110.440], ["M9", 174.860, 114.440], ["M9", 174.860, 118.440],
  ["M9", 182.860, 156.440], ["M9", 182.860, 160.440], ["M9", 182.860, 164.440], ["M9", 182.860, 168.440], ["M9", 174.860, 156.440], ["M9", 174.860, 160.440], ["M9", 174.860, 164.440], ["M9", 174.860, 168.440],
  ["M9", 182.860, 206.440], ["M9", 182.860, 210.440], ["M9", 182.860, 214.440], ["M9", 182.860, 218.440], ["M9", 174.860, 206.440], ["M9", 174.860, 210.440], ["M9", 174.860, 214.440], ["M9", 174.860, 218.440],
  ["M9", 182.860, 256.440], ["M9", 182.860, 260.440], ["M9", 182.860, 264.440], ["M9", 182.860, 268.440], ["M9", 174.860, 256.440], ["M9", 174.860, 260.440], ["M9", 174.860, 264.440], ["M9", 174.860, 268.440],
  ["M9", 238.860, 10.440], ["M9", 238.860, 14.440], ["M9", 238.860, 18.440], ["M9", 230.860, 10.440], ["M9", 230.860, 14.440], ["M9", 230.860, 18.440],
  ["M9", 238.860, 56.440], ["M9", 238.860, 60.440], ["M9", 238.860, 64.440], ["M9", 238.860, 68.440], ["M9", 230.860, 56.440], ["M9", 230.860, 60.440], ["M9", 230.860, 64.440], ["M9", 230.860, 68.440],
  ["M9", 238.860, 106.440], ["M9", 238.860, 110.440], ["M9", 238.860, 114.440], ["M9", 238.860, 118.440], ["M9", 230.860, 106.440], ["M9", 230.860, 110.440], ["M9", 230.860, 114.440], ["M9", 230.860, 118.440],
  ["M9", 238.860, 156.440], ["M9", 238.860, 160.440], ["M9", 238.860, 164.440], ["M9", 238.860, 168.440], ["M9", 230.860, 156.440], ["M9", 230.860, 160.440], ["M9", 230.860, 164.440], ["M9", 230.860, 168.440],
  ["M9", 238.860, 206.440], ["M9", 238.860, 210.440], ["M9", 238.860, 214.440], ["M9", 238.860, 218.440], ["M9", 230.860, 206.440], ["M9", 230.860, 210.440], ["M9", 230.860, 214.440], ["M9", 230.860, 218.440],
  ["M9", 238.860, 256.440], ["M9", 238.860, 260.440], ["M9", 238.860, 264.440], ["M9", 238.860, 268.440], ["M9", 230.860, 256.440], ["M9", 230.860, 260.440], ["M9", 230.860, 264.440], ["M9", 230.860, 268.440],
  ["M9", 286.860, 10.440], ["M9", 286.860, 14.440], ["M9", 286.860, 18.440], ["M9", 278.860, 10.440], ["M9", 278.860, 14.440], ["M9", 278.860, 18.440],
  ["M9", 286.860, 56.440], ["M9", 286.860, 60.440], ["M9", 286.860, 64.440], ["M9", 286.860, 68.440], ["M9", 278.860, 56.440], ["M9", 278.860, 60.440], ["M9", 278.860, 64.440], ["M9", 278.860, 68.440],
  ["M9", 286.860, 106.440], ["M9", 286.860, 110.440], ["M9", 286.860, 114.440], ["M9", 286.860, 118.440], ["M9", 278.860, 106.440], ["M9", 278.860, 110.440], ["M9", 278.860, 114.440], ["M9", 278.860, 118.440],
  ["M9", 286.860, 156.440], ["M9", 286.860, 160.440], ["M9", 286.860, 164.440], ["M9", 286.860, 168.440], ["M9", 278.860, 156.440], ["M9", 278.860, 160.440], ["M9", 278.860, 164.440], ["M9", 278.860, 168.440],
  ["M9", 286.860, 206.440], ["M9", 286.860, 210.440], ["M9", 286.860, 214.440], ["M9", 286.860, 218.440], ["M9", 278.860, 206.440], ["M9", 278.860, 210.440], ["M9", 278.860, 214.440], ["M9", 278.860, 218.440],
  ["M9", 286.860, 256.440], ["M9", 286.860, 260.440], ["M9", 286.860, 264.440], ["M9", 286.860, 268.440], ["M9", 278.860, 256.440], ["M9", 278.860, 260.440], ["M9", 278.860, 264.440], ["M9", 278.860, 268.440],
  ["M9", 334.860, 10.440], ["M9", 334.860, 14.440], ["M9", 334.860, 18.440], ["M9", 326.860, 10.440], ["M9", 326.860, 14.440], ["M9", 326.860, 18.440],
  ["M9", 334.860, 56.440], ["M9", 334.860, 60.440], ["M9", 334.860, 64.440], ["M9", 334.860, 68.440], ["M9", 326.860, 56.440], ["M9", 326.860, 60.440], ["M9", 326.860, 64.440], ["M9", 326.860, 68.440],
  ["M9", 334.860, 106.440], ["M9", 334.860, 110.440], ["M9", 334.860, 114.440], ["M9", 334.860, 118.440], ["M9", 326.860, 106.440], ["M9", 326.860, 110.440], ["M9", 326.860, 114.440], ["M9", 326.860, 118.440],
  ["M9", 334.860, 156.440], ["M9", 334.860, 160.440], ["M9", 334.860, 164.440], ["M9", 334.860, 168.440], ["M9", 326.860, 156.440], ["M9", 326.860, 160.440], ["M9", 326.860, 164.440], ["M9", 326.860, 168.440],
  ["M9", 334.860, 206.440], ["M9", 334.860, 210.440], ["M9", 334.860, 214.440], ["M9", 334.860, 218.440], ["M9", 326.860, 206.440], ["M9", 326.860, 210.440], ["M9", 326.860, 214.440], ["M9", 326.860, 218.440],
  ["M9", 334.860, 256.440], ["M9", 334.860, 260.440], ["M9", 334.860, 264.440], ["M9", 334.860, 268.440], ["M9", 326.860, 256.440], ["M9", 326.860, 260.440], ["M9", 326.860, 264.440], ["M9", 326.860, 268.440],
  ["M9", 382.860, 10.440], ["M9", 382.860, 14.440], ["M9", 382.860, 18.440], ["M9", 374.860, 10.440], ["M9", 374.860, 14.440], ["M9", 374.860, 18.440],
  ["M9", 382.860, 56.440], ["M9", 382.860, 60.440], ["M9", 382.860, 64.440], ["M9", 382.860, 68.440], ["M9", 374.860, 56.440], ["M9", 374.860, 60.440], ["M9", 374.860, 64.440], ["M9", 374.860, 68.440],
  ["M9", 382.860, 106.440], ["M9", 382.860, 110.440], ["M9", 382.860, 114.440], ["M9", 382.860, 118.440], ["M9", 374.860, 106.440], ["M9", 374.860, 110.440], ["M9", 374.860, 114.440], ["M9", 374.860, 118.440],
  ["M9", 382.860, 156.440], ["M9", 382.860, 160.440], ["M9", 382.860, 164.440], ["M9", 382.860, 168.440], ["M9", 374.860, 156.440], ["M9", 374.860, 160.440], ["M9", 374.860, 164.440], ["M9", 374.860, 168.440],
  ["M9", 382.860, 206.440], ["M9", 382.860, 210.440], ["M9", 382.860, 214.440], ["M9", 382.860, 218.440], ["M9", 374.860, 206.440], ["M9", 374.860, 210.440], ["M9", 374.860, 214.440], ["M9", 374.860, 218.440],
  ["M9", 382.860, 256.440], ["M9", 382.860, 260.440], ["M9", 382.860, 264.440], ["M9", 382.860, 268.440], ["M9", 374.860, 256.440], ["M9", 374.860, 260.440], ["M9", 374.860, 264.440], ["M9", 374.860, 268.440],
  ["M9", 438.860, 10.440], ["M9", 438.860, 14.440], ["M9", 438.860, 18.440], ["M9", 430.860, 10.440], ["M9", 430.860, 14.440], ["M9", 430.860, 18.440],
  ["M9", 438.860, 56.440], ["M9", 438.860, 60.440], ["M9", 438.860, 64.440], ["M9", 438.860, 68.440], ["M9", 430.860, 56.440], ["M9", 430.860, 60.440], ["M9", 430.860, 64.440], ["M9", 430.860, 68.440],
  ["M9", 438.860, 106.440], ["M9", 438.860, 110.440], ["M9", 438.860, 114.440], ["M9", 438.860, 118.440], ["M9", 430.860, 106.440], ["M9", 430.860, 110.440], ["M9", 430.860, 114.440], ["M9", 430.860, 118.440],
  ["M9", 438.860, 156.440], ["M9", 438.860, 160.440], ["M9", 438.860, 164.440], ["M9", 438.860, 168.440], ["M9", 430.860, 156.440], ["M9", 430.860, 160.440], ["M9", 430.860, 164.440], ["M9", 430.860, 168.440],
  ["M9", 438.860, 206.440], ["M9", 438.860, 210.440], ["M9", 438.860, 214.440], ["M9", 438.860, 218.440], ["M9", 430.860, 206.440], ["M9", 430.860, 210.440], ["M9", 430.860, 214.440], ["M9", 430.860, 218.440],
  ["M9", 438.860, 256.440], ["M9", 438.860, 260.440], ["M9", 438.860, 264.440], ["M9", 438.860, 268.440], ["M9", 430.860, 256.440], ["M9", 430.860, 260.440], ["M9", 430.860, 264.440], ["M9", 430.860, 268.440],
  ["M9", 486.860, 10.440], ["M9", 486.860, 14.440], ["M9", 486.860, 18.440], ["M9", 478.860, 10.440], ["M9", 478.860, 14.440], ["M9", 478.860, 18.440],
  ["M9", 486.860, 56.440], ["M9", 486.860, 60.440], ["M9", 486.860, 64.440], ["M9", 486.860, 68.440], ["M9", 478.860, 56.440], ["M9", 478.860, 60.440], ["M9", 478.860, 64.440], ["M9", 478.860, 68.440],
  ["M9", 486.860, 106.440], ["M9", 486.860, 110.440], ["M9", 486.860, 114.440], ["M9", 486.860, 118.440], ["M9", 478.860, 106.440], ["M9", 478.860, 110.440], ["M9", 478.860, 114.440], ["M9", 478.860, 118.440],
  ["M9", 486.860, 156.440], ["M9", 486.860, 160.440], ["M9", 486.860, 164.440], ["M9", 486.860, 168.440], ["M9", 478.860, 156.440], ["M9", 478.860, 160.440], ["M9", 478.860, 164.440], ["M9", 478.860, 168.440],
  ["M9", 486.860, 206.440], ["M9", 486.860, 210.440], ["M9", 486.860, 214.440], ["M9", 486.860, 218.440], ["M9", 478.860, 206.440], ["M9", 478.860, 210.440], ["M9", 478.860, 214.440], ["M9", 478.860, 218.440],
  ["M9", 486.860, 256.440], ["M9", 486.860, 260.440], ["M9", 486.860, 264.440], ["M9", 486.860, 268.440], ["M9", 478.860, 256.440], ["M9", 478.860, 260.440], ["M9", 478.860, 264.440], ["M9", 478.860, 268.440],
  ["M9", 534.860, 10.440], ["M9", 534.860, 14.440], ["M9", 534.860, 18.440], ["M9", 526.860, 10.440], ["M9", 526.860, 14.440], ["M9", 526.860, 18.440],
  ["M9", 534.860, 56.440], ["M9", 534.860, 60.440], ["M9", 534.860, 64.440], ["M9", 534.860, 68.440], ["M9", 526.860, 56.440], ["M9", 526.860, 60.440], ["M9", 526.860, 64.440], ["M9", 526.860, 68.440],
  ["M9", 534.860, 106.440], ["M9", 534.860, 110.440], ["M9", 534.860, 114.440], ["M9", 534.860, 118.440], ["M9", 526.860, 106.440], ["M9", 526.860, 110.440], ["M9", 526.860, 114.440], ["M9", 526.860, 118.440],
  ["M9", 534.860, 156.440], ["M9", 534.860, 160.440], ["M9", 534.860, 164.440], ["M9", 534.860, 168.440], ["M9", 526.860, 156.440], ["M9", 526.860, 160.440], ["M9", 526.860, 164.440], ["M9", 526.860, 168.440],
  ["M9", 534.860, 206.440], ["M9", 534.860, 210.440], ["M9", 534.860, 214.440], ["M9", 534.860, 218.440], ["M9", 526.860, 206.440], ["M9", 526.860, 210.440], ["M9", 526.860, 214.440], ["M9", 526.860, 218.440],
  ["M9", 534.860, 256.440], ["M9", 534.860, 260.440], ["M9", 534.860, 264.440], ["M9", 534.860, 268.440], ["M9", 526.860, 256.440], ["M9", 526.860, 260.440], ["M9", 526.860, 264.440], ["M9", 526.860, 268.440],
  ["M9", 582.860, 10.440], ["M9", 582.860, 14.440], ["M9", 582.860, 18.440], ["M9", 574.860, 10.440], ["M9", 574.860, 14.440], ["M9", 574.860, 18.440],
  ["M9", 582.860, 56.440], ["M9", 582.860, 60.440], ["M9", 582.860, 64.440], ["M9", 582.860, 68.440], ["M9", 574.860, 56.440], ["M9", 574.860, 60.440], ["M9", 574.860, 64.440], ["M9", 574.860, 68.440],
  ["M9", 582.860, 106.440], ["M9", 582.860, 110.440], ["M9", 582.860, 114.440], ["M9", 582.860, 118.440], ["M9", 574.860, 106.440], ["M9", 574.860, 110.440], ["M9", 574.860, 114.440], ["M9", 574.860, 118.440],
  ["M9", 582.860, 156.440], ["M9", 582.860, 160.440], ["M9", 582.860, 164.440], ["M9", 582.860, 168.440], ["M9", 574.860, 156.440], ["M9", 574.860, 160.440], ["M9", 574.860, 164.440], ["M9", 574.860, 168.440],
  ["M9", 582.860, 206.440], ["M9", 582.860, 210.440], ["M9", 582.860, 214.440], ["M9", 582.860, 218.440], ["M9", 574.860, 206.440], ["M9", 574.860, 210.440], ["M9", 574.860, 214.440], ["M9", 574.860, 218.440],
  ["M9", 582.860, 256.440], ["M9", 582.860, 260.440], ["M9", 582.860, 264.440], ["M9", 582.860, 268.440], ["M9", 574.860, 256.440], ["M9", 574.860, 260.440], ["M9", 574.860, 264.440], ["M9", 574.860, 268.440],
  ["M9", 638.860, 10.440], ["M9", 638.860, 14.440], ["M9", 638.860, 18.440], ["M9", 630.860, 10.440], ["M9", 630.860, 14.440], ["M9", 630.860, 18.440],
  ["M9", 638.860, 56.440], ["M9", 638.860, 60.440], ["M9", 638.860, 64.440], ["M9", 638.860, 68.440], ["M9", 630.860, 56.440], ["M9", 630.860, 60.440], ["M9", 630.860, 64.440], ["M9", 630.860, 68.440],
  ["M9", 638.860, 106.440], ["M9", 638.860, 110.440], ["M9", 638.860, 114.440], ["M9", 638.860, 118.440], ["M9", 630.860, 106.440], ["M9", 630.860, 110.440], ["M9", 630.860, 114.440], ["M9", 630.860, 118.440],
  ["M9", 638.860, 156.440], ["M9", 638.860, 160.440], ["M9", 638.860, 164.440], ["M9", 638.860, 168.440], ["M9", 630.860, 156.440], ["M9", 630.860, 160.440], ["M9", 630.860, 164.440], ["M9", 630.860, 168.440],
  ["M9", 638.860, 206.440], ["M9", 638.860, 210.440], ["M9", 638.860, 214.440], ["M9", 638.860, 218.440], ["M9", 630.860, 206.440], ["M9", 630.860, 210.440], ["M9", 630.860, 214.440], ["M9", 630.860, 218.440],
  ["M9", 638.860, 256.440], ["M9", 638.860, 260.440], ["M9", 638.860, 264.440], ["M9", 638.860, 268.440], ["M9", 630.860, 256.440], ["M9", 630.860, 260.440], ["M9", 630.860, 264.440], ["M9", 630.860, 268.440],
]
sources.VSS = [
  ["M9", 58.860, 81.440], ["M9", 58.860, 85.440], ["M9", 58.860, 89.440], ["M9", 58.860, 93.440], ["M9", 50.860, 81.440], ["M9", 50.860, 85.440], ["M9", 50.860, 89.440], ["M9", 50.860, 93.440],
  ["M9", 58.860, 131.440], ["M9", 58.860, 135.440], ["M9", 58.860, 139.440], ["M9", 58.860, 143.440], ["M9", 50.860, 131.440], ["M9", 50.860, 135.440], ["M9", 50.860, 139.440], ["M9", 50.860, 143.440],
  ["M9", 58.860, 181.440], ["M9", 58.860, 185.440], ["M9", 58.860, 189.440], ["M9", 58.860, 193.440], ["M9", 50.860, 181.440], ["M9", 50.860, 185.440], ["M9", 50.860, 189.440], ["M9", 50.860, 193.440],
  ["M9", 58.860, 231.440], ["M9", 58.860, 235.440], ["M9", 58.860, 239.440], ["M9", 58.860, 243.440], ["M9", 50.860, 231.440], ["M9", 50.860, 235.440], ["M9", 50.860, 239.440], ["M9", 50.860, 243.440],
  ["M9", 58.860, 281.440], ["M9", 58.860, 285.440], ["M9", 58.860, 289.440], ["M9", 58.860, 293.440], ["M9", 50.860, 281.440], ["M9", 50.860, 285.440], ["M9", 50.860, 289.440], ["M9", 50.860, 293.440],
  ["M9", 114.860, 31.440], ["M9", 114.860, 35.440], ["M9", 114.860, 39.440], ["M9", 114.860, 43.440], ["M9", 106.860, 31.440], ["M9", 106.860, 35.440], ["M9", 106.860, 39.440], ["M9", 106.860, 43.440],
  ["M9", 114.860, 81.440], ["M9", 114.860, 85.440], ["M9", 114.860, 89.440], ["M9", 114.860, 93.440], ["M9", 106.860, 81.440], ["M9", 106.860, 85.440], ["M9", 106.860, 89.440], ["M9", 106.860, 93.440],
  ["M9", 114.860, 131.440], ["M9", 114.860, 135.440], ["M9", 114.860, 139.440], ["M9", 114.860, 143.440], ["M9", 106.860, 131.440], ["M9", 106.860, 135.440], ["M9", 106.860, 139.440], ["M9", 106.860, 143.440],
  ["M9", 114.860, 181.440], ["M9", 114.860, 185.440], ["M9", 114.860, 189.440], ["M9", 114.860, 193.440], ["M9", 106.860, 181.440], ["M9", 106.860, 185.440], ["M9", 106.860, 189.440], ["M9", 106.860, 193.440],
  ["M9", 114.860, 231.440], ["M9", 114.860, 235.440], ["M9", 114.860, 239.440], ["M9", 114.860, 243.440], ["M9", 106.860, 231.440], ["M9", 106.860, 235.440], ["M9", 106.860, 239.440], ["M9", 106.860, 243.440],
  ["M9", 114.860, 281.440], ["M9", 114.860, 285.440], ["M9", 114.860, 289.440], ["M9", 114.860, 293.440], ["M9", 106.860, 281.440], ["M9", 106.860, 285.440], ["M9", 106.860, 289.440], ["M9", 106.860, 293.440],
  ["M9", 162.860, 31.440], ["M9", 162.860, 35.440], ["M9", 162.860, 39.440], ["M9", 162.860, 43.440], ["M9", 154.860, 31.440], ["M9", 154.860, 35.440], ["M9", 154.860, 39.440], ["M9", 154.860, 43.440],
  ["M9", 162.860, 81.440], ["M9", 162.860, 85.440], ["M9", 162.860, 89.440], ["M9", 162.860, 93.440], ["M9", 154.860, 81.440], ["M9", 154.860, 85.440], ["M9", 154.860, 89.440], ["M9", 154.860, 93.440],
  ["M9", 162.860, 131.440], ["M9", 162.860, 135.440], ["M9", 162.860, 139.440], ["M9", 162.860, 143.440], ["M9", 154.860, 131.440], ["M9", 154.860, 135.440], ["M9", 154.860, 139.440], ["M9", 154.860, 143.440],
  ["M9", 162.860, 181.440], ["M9", 162.860, 185.440], ["M9", 162.860, 189.440], ["M9", 162.860, 193.440], ["M9", 154.860, 181.440], ["M9", 154.860, 185.440], ["M9", 154.860, 189.440], ["M9", 154.860, 193.440],
  ["M9", 162.860, 231.440], ["M9", 162.860, 235.440], ["M9", 162.860, 239.440], ["M9", 162.860, 243.440], ["M9", 154.860, 231.440], ["M9", 154.860, 235.440], ["M9", 154.860, 239.440], ["M9", 154.860, 243.440],
  ["M9", 162.860, 281.440], ["M9", 162.860, 285.440], ["M9", 162.860, 289.440], ["M9", 162.860, 293.440], ["M9", 154.860, 281.440], ["M9", 154.860, 285.440], ["M9", 154.860, 289.440], ["M9", 154.860, 293.440],
  ["M9", 210.860, 31.440], ["M9", 210.860, 35.440], ["M9", 210.860, 39.440], ["M9", 210.860, 43.440], ["M9", 202.860, 31.440], ["M9", 202.860, 35.440], ["M9", 202.860, 39.440], ["M9", 202.860, 43.440],
  ["M9", 210.860, 81.440], ["M9", 210.860, 85.440], ["M9", 210.860, 89.440], ["M9", 210.860, 93.440], ["M9", 202.860, 81.440], ["M9", 202.860, 85.440], ["M9", 202.860, 89.440], ["M9", 202.860, 93.440],
  ["M9", 210.860, 131.440], ["M9", 210.860, 135.440], ["M9", 210.860, 139.440], ["M9", 210.860, 143.440], ["M9", 202.860, 131.440], ["M9", 202.860, 135.440], ["M9", 202.860, 139.440], ["M9", 202.860, 143.440],
  ["M9", 210.860, 181.440], ["M9", 210.860, 185.440], ["M9", 210.860, 189.440], ["M9", 210.860, 193.440], ["M9", 202.860, 181.440], ["M9", 202.860, 185.440], ["M9", 202.860, 189.440], ["M9", 202.860, 193.440],
  ["M9", 210.860, 231.440], ["M9", 210.860, 235.440], ["M9", 210.860, 239.440], ["M9", 210.860, 243.440], ["M9", 202.860, 231.440], ["M9", 202.860, 235.440], ["M9", 202.860, 239.440], ["M9", 202.860, 243.440],
  ["M9", 210.860, 281.440], ["M9", 210.860, 285.440], ["M9", 210.860, 289.440], ["M9", 210.860, 293.440], ["M9", 202.860, 281.440], ["M9", 202.860, 285.440], ["M9", 202.860, 289.440], ["M9", 202.860, 293.440],
  ["M9", 258.860, 31.440], ["M9", 258.860, 35.440], ["M9", 258.860, 39.440], ["M9", 258.860, 43.440], ["M9", 250.860, 31.440], ["M9", 250.860, 35.440], ["M9", 250.860, 39.440], ["M9", 250.860, 43.440],
  ["M9", 258.860, 81.440], ["M9", 258.860, 85.440], ["M9", 258.860, 89.440], ["M9", 258.860, 93.440], ["M9", 250.860, 81.440], ["M9", 250.860, 85.440], ["M9", 250.860, 89.440], ["M9", 250.860, 93.440],
  ["M9", 258.860, 131.440], ["M9", 258.860, 135.440], ["M9", 258.860, 139.440], ["M9", 258.860, 143.440], ["M9", 250.860, 131.440], ["M9", 250.860, 135.440], ["M9", 250.860, 139.440], ["M9", 250.860, 143.440],
  ["M9", 258.860, 181.440], ["M9", 258.860, 185.440], ["M9", 258.860, 189.440], ["M9", 258.860, 193.440], ["M9", 250.860, 181.440], ["M9", 250.860, 185.440], ["M9", 250.860, 189.440], ["M9", 250.860, 193.440],
  ["M9", 258.860, 231.440], ["M9", 258.860, 235.440], ["M9", 258.860, 239.440], ["M9", 258.860, 243.440], ["M9", 250.860, 231.440], ["M9", 250.860, 235.440], ["M9", 250.860, 239.440], ["M9", 250.860, 243.440],
  ["M9", 258.860, 281.440], ["M9", 258.860, 285.440], ["M9", 258.860, 289.440], ["M9", 258.860, 293.440], ["M9", 250.860, 281.440], ["M9", 250.860, 285.440], ["M9", 250.860, 289.440], ["M9", 250.860, 293.440],
  ["M9", 314.860, 31.440], ["M9", 314.860, 35.440], ["M9", 314.860, 39.440], ["M9", 314.860, 43.440], ["M9", 306.860, 31.440], ["M9", 306.860, 35.440], ["M9", 306.860, 39.440], ["M9", 306.860, 43.440],
  ["M9", 314.860, 81.440], ["M9", 314.860, 85.440], ["M9", 314.860, 89.440], ["M9", 314.860, 93.440], ["M9", 306.860, 81.440], ["M9", 306.860, 85.440], ["M9", 306.860, 89.440], ["M9", 306.860, 93.440],
  ["M9", 314.860, 131.440], ["M9", 314.860, 135.440], ["M9", 314.860, 139.440], ["M9", 314.860, 143.440], ["M9", 306.860, 131.440], ["M9", 306.860, 135.440], ["M9", 306.860, 139.440], ["M9", 306.860, 143.440],
  ["M9", 314.860, 181.440], ["M9", 314.860, 185.440], ["M9", 314.860, 189.440], ["M9", 314.860, 193.440], ["M9", 306.860, 181.440], ["M9", 306.860, 185.440], ["M9", 306.860, 189.440], ["M9", 306.860, 193.440],
  ["M9", 314.860, 231.440], ["M9", 314.860, 235.440], ["M9", 314.860, 239.440], ["M9", 314.860, 243.440], ["M9", 306.860, 231.440], ["M9", 306.860, 235.440], ["M9", 306.860, 239.440], ["M9", 306.860, 243.440],
  ["M9", 314.860, 281.440], ["M9", 314.860, 285.440], ["M9", 314.860, 289.440], ["M9", 314.860, 293.440], ["M9", 306.860, 281.440], ["M9", 306.860, 285.440], ["M9", 306.860, 289.440], ["M9", 306.860, 293.440],
  ["M9", 362.860, 31.440], ["M9", 362.860, 35.440], ["M9", 362.860, 39.440], ["M9", 362.860, 43.440], ["M9", 354.860, 31.440], ["M9", 354.860, 35.440], ["M9", 354.860, 39.440], ["M9", 354.860, 43.440],
  ["M9", 362.860, 81.440], ["M9", 362.860, 85.440], ["M9", 362.860, 89.440], ["M9", 362.860, 93.440], ["M9", 354.860, 81.440], ["M9", 354.860, 85.440], ["M9", 354.860, 89.440], ["M9", 354.860, 93.440],
  ["M9", 362.860, 131.440], ["M9", 362.860, 135.440], ["M9", 362.860, 139.440], ["M9", 362.860, 143.440], ["M9", 354.860, 131.440], ["M9", 354.860, 135.440], ["M9", 354.860, 139.440], ["M9", 354.860, 143.440],
  ["M9", 362.860, 181.440], ["M9", 362.860, 185.440], ["M9", 362.860, 189.440], ["M9", 362.860, 193.440], ["M9", 354.860, 181.440], ["M9", 354.860, 185.440], ["M9", 354.860, 189.440], ["M9", 354.860, 193.440],
  ["M9", 362.860, 231.440], ["M9", 362.860, 235.440], ["M9", 362.860, 239.440], ["M9", 362.860, 243.440], ["M9", 354.860, 231.440], ["M9", 354.860, 235.440], ["M9", 354.860, 239.440], ["M9", 354.860, 243.440],
  ["M9", 362.860, 281.440], ["M9", 362.860, 285.440], ["M9", 362.860, 289.440], ["M9", 362.860, 293.440], ["M9", 354.860, 281.440], ["M9", 354.860, 285.440], ["M9", 354.860, 289.440], ["M9", 354.860, 293.440],
  ["M9", 410.860, 31.440], ["M9", 410.860, 35.440], ["M9", 410.860, 39.440], ["M9", 410.860, 43.440], ["M9", 402.860, 31.440], ["M9", 402.860, 35.440], ["M9", 402.860, 39.440], ["M9", 402.860, 43.440],
  ["M9", 410.860, 81.440], ["M9", 410.860, 85.440], ["M9", 410.860, 89.440], ["M9", 410.860, 93.440], ["M9", 402.860, 81.440], ["M9", 402.860, 85.440], ["M9", 402.860, 89.440], ["M9", 402.860, 93.440],
  ["M9", 410.860, 131.440], ["M9", 410.860, 135.440], ["M9", 410.860, 139.440], ["M9", 410.860, 143.440], ["M9", 402.860, 131.440], ["M9", 402.860, 135.440], ["M9", 402.860, 139.440], ["M9", 402.860, 143.440],
  ["M9", 410.860, 181.440], ["M9", 410.860, 185.440], ["M9", 410.860, 189.440], ["M9", 410.860, 193.440], ["M9", 402.860, 181.440], ["M9", 402.860, 185.440], ["M9", 402.860, 189.440], ["M9", 402.860, 193.440],
  ["M9", 410.860, 231.440], ["M9", 410.860, 235.440], ["M9", 410.860, 239.440], ["M9", 410.860, 243.440], ["M9", 402.860, 231.440], ["M9", 402.860, 235.440], ["M9", 402.860, 239.440], ["M9", 402.860, 243.440],
  ["M9", 410.860, 281.440], ["M9", 410.860, 285.440], ["M9", 410.860, 289.440], ["M9", 410.860, 293.440], ["M9", 402.860, 281.440], ["M9", 402.860, 285.440], ["M9", 402.860, 289.440], ["M9", 402.860, 293.440],
  ["M9", 458.860, 31.440], ["M9", 458.860, 35.440], ["M9", 458.860, 39.440], ["M9", 458.860, 43.440], ["M9", 450.860, 31.440], ["M9", 450.860, 35.440], ["M9", 450.860, 39.440], ["M9", 450.860, 43.440],
  ["M9", 458.860, 81.440], ["M9", 458.860, 85.440], ["M9", 458.860, 89.440], ["M9", 458.860, 93.440], ["M9", 450.860, 81.440], ["M9", 450.860, 85.440], ["M9", 450.860, 89.440], ["M9", 450.860, 93.440],
  ["M9", 458.860, 131.440], ["M9", 458.860, 135.440], ["M9", 458.860, 139.440], ["M9", 458.860, 143.440], ["M9", 450.860, 131.440], ["M9", 450.860, 135.440], ["M9", 450.860, 139.440], ["M9", 450.860, 143.440],
  ["M9", 458.860, 181.440], ["M9", 458.860, 185.440], ["M9", 458.860, 189.440], ["M9", 458.860, 193.440], ["M9", 450.860, 181.440], ["M9", 450.860, 185.440], ["M9", 450.860, 189.440], ["M9", 450.860, 193.440],
  ["M9", 458.860, 231.440], ["M9", 458.860, 235.440], ["M9", 458.860, 239.440], ["M9", 458.860, 243.440], ["M9", 450.860, 231.440], ["M9", 450.860, 235.440], ["M9", 450.860, 239.440], ["M9", 450.860, 243.440],
  ["M9", 458.860, 281.440], ["M9", 458.860, 285.440], ["M9", 458.860, 289.440], ["M9", 458.860, 293.440], ["M9", 450.860, 281.440], ["M9", 450.860, 285.440], ["M9", 450.860, 289.440], ["M9", 450.860, 293.440],
  ["M9", 514.860, 31.440], ["M9", 514.860, 35.440], ["M9", 514.860, 39.440], ["M9", 514.860, 43.440], ["M9", 506.860, 31.440], ["M9", 506.860, 35.440], ["M9", 506.860, 39.440], ["M9", 506.860, 43.440],
  ["M9", 514.860, 81.440], ["M9", 514.860, 85.440], ["M9", 514.860, 89.440], ["M9", 514.860, 93.440], ["M9", 506.860, 81.440], ["M9", 506.860, 85.440], ["M9", 506.860, 89.440], ["M9", 506.860, 93.440],
  ["M9", 514.860, 131.440], ["M9", 514.860, 135.440], ["M9", 514.860, 139.440], ["M9", 514.860, 143.440], ["M9", 506.860, 131.440], ["M9", 506.860, 135.440], ["M9", 506.860, 139.440], ["M9", 506.860, 143.440],
  ["M9", 514.860, 181.440], ["M9", 514.860, 185.440], ["M9", 514.860, 189.440], ["M9", 514.860, 193.440], ["M9", 506.860, 181.440], ["M9", 506.860, 185.440], ["M9", 506.860, 189.440], ["M9", 506.860, 193.440],
  ["M9", 514.860, 231.440], ["M9", 514.860, 235.440], ["M9", 514.860, 239.440], ["M9", 514.860, 243.440], ["M9", 506.860, 231.440], ["M9", 506.860, 235.440], ["M9", 506.860, 239.440], ["M9", 506.860, 243.440],
  ["M9", 514.860, 281.440], ["M9", 514.860, 285.440], ["M9", 514.860, 289.440], ["M9", 514.860, 293.440], ["M9", 506.860, 281.440], ["M9", 506.860, 285.440], ["M9", 506.860, 289.440], ["M9", 506.860, 293.440],
  ["M9", 562.860, 31.440], ["M9", 562.860, 35.440], ["M9", 562.860, 39.440], ["M9", 562.860, 43.440], ["M9", 554.860, 31.440], ["M9", 554.860, 35.440], ["M9", 554.860, 39.440], ["M9", 554.860, 43.440],
  ["M9", 562.860, 81.440], ["M9", 562.860, 85.440], ["M9", 562.860, 89.440], ["M9", 562.860, 93.440], ["M9", 554.860, 81.440], ["M9", 554.860, 85.440], ["M9", 554.860, 89.440], ["M9", 554.860, 93.440],
  ["M9", 562.860, 131.440], ["M9", 562.860, 135.440], ["M9", 562.860, 139.440], ["M9", 562.860, 143.440], ["M9", 554.860, 131.440], ["M9", 554.860, 135.440], ["M9", 554.860, 139.440], ["M9", 554.860, 143.440],
  ["M9", 562.860, 181.440], ["M9", 562.860, 185.440], ["M9", 562.860, 189.440], ["M9", 562.860, 193.440], ["M9", 554.860, 181.440], ["M9", 554.860, 185.440], ["M9", 554.860, 189.440], ["M9", 554.860, 193.440],
  ["M9", 562.860, 231.440], ["M9", 562.860, 235.440], ["M9", 562.860, 239.440], ["M9", 562.860, 243.440], ["M9", 554.860, 231.440], ["M9", 554.860, 235.440], ["M9", 554.860, 239.440], ["M9", 554.860, 243.440],
  ["M9", 562.860, 281.440], ["M9", 562.860, 285.440], ["M9", 562.860, 289.440], ["M9", 562.860, 293.440], ["M9", 554.860, 281.440], ["M9", 554.860, 285.440], ["M9", 554.860, 289.440], ["M9", 554.860, 293.440],
  ["M9", 610.860, 31.440], ["M9", 610.860, 35.440], ["M9", 610.860, 39.440], ["M9", 610.860, 43.440], ["M9", 602.860, 31.440], ["M9", 602.860, 35.440], ["M9", 602.860, 39.440], ["M9", 602.860, 43.440],
  ["M9", 610.860, 81.440], ["M9", 610.860, 85.440], ["M9", 610.860, 89.440], ["M9", 610.860, 93.440], ["M9", 602.860, 81.440], ["M9", 602.860, 85.440], ["M9", 602.860, 89.440], ["M9", 602.860, 93.440],
  ["M9", 610.860, 131.440], ["M9", 610.860, 135.440], ["M9", 610.860, 139.440], ["M9", 610.860, 143.440], ["M9", 602.860, 131.440], ["M9", 602.860, 135.440], ["M9", 602.860, 139.440], ["M9", 602.860, 143.440],
  ["M9", 610.860, 181.440], ["M9", 610.860, 185.440], ["M9", 610.860, 189.440], ["M9", 610.860, 193.440], ["M9", 602.860, 181.440], ["M9", 602.860, 185.440], ["M9", 602.860, 189.440], ["M9", 602.860, 193.440],
  ["M9", 610.860, 231.440], ["M9", 610.860, 235.440], ["M9", 610.860, 239.440], ["M9", 610.860, 243.440], ["M9", 602.860, 231.440], ["M9", 602.860, 235.440], ["M9", 602.860, 239.440], ["M9", 602.860, 243.440],
  ["M9", 610.860, 281.440], ["M9", 610.860, 285.440], ["M9", 610.860, 289.440], ["M9", 610.860, 293.440], ["M9", 602.860, 281.440], ["M9", 602.860, 285.440], ["M9", 602.860, 289.440], ["M9", 602.860, 293.440],
  ["M9", 658.860, 31.440], ["M9", 658.860, 35.440], ["M9", 658.860, 39.440], ["M9", 658.860, 43.440], ["M9", 650.860, 31.440], ["M9", 650.860, 35.440], ["M9", 650.860, 39.440], ["M9", 650.860, 43.440],
  ["M9", 658.860, 81.440], ["M9", 658.860, 85.440], ["M9", 658.860, 89.440], ["M9", 658.860, 93.440], ["M9", 650.860, 81.440], ["M9", 650.860, 85.440], ["M9", 650.860, 89.440], ["M9", 650.860, 93.440],
  ["M9", 658.860, 131.440], ["M9", 658.860, 135.440], ["M9", 658.860, 139.440], ["M9", 658.860, 143.440], ["M9", 650.860, 131.440], ["M9", 650.860, 135.440], ["M9", 650.860, 139.440], ["M9", 650.860, 143.440],
  ["M9", 658.860, 181.440], ["M9", 658.860, 185.440], ["M9", 658.860, 189.440], ["M9", 658.860, 193.440], ["M9", 650.860, 181.440], ["M9", 650.860, 185.440], ["M9", 650.860, 189.440], ["M9", 650.860, 193.440],
  ["M9", 658.860, 231.440], ["M9", 658.860, 235.440], ["M9", 658.860, 239.440], ["M9", 658.860, 243.440], ["M9", 650.860, 231.440], ["M9", 650.860, 235.440], ["M9", 650.860, 239.440], ["M9", 650.860, 243.440],
  ["M9", 658.860, 281.440], ["M9", 658.860, 285.440], ["M9", 658.860, 289.440], ["M9", 658.860, 293.440], ["M9", 650.860, 281.440], ["M9", 650.860, 285.440], ["M9", 650.860, 289.440], ["M9", 650.860, 293.440],
]
sources.VDDPLL = [
  ["M9", 21.500, 24.000], ["M9", 21.500, 28.000], ["M9", 21.500, 32.000], ["M9", 21.500, 36.000],
  ["M9", 41.500, 24.000], ["M9", 41.500, 28.000], ["M9", 41.500, 32.000], ["M9", 41.500, 36.000],
]

# STRUCTURE
# Ports and tile pins that the interface and the tile leave without function (Interface, Registers;
# the tile's own list of unread mesh ports).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are selected by address bits 11 to 2; the two low bits are ignored"

[[allow]]
what = "undriven"
names = ["u_tile_*.*_n_in_*", "u_tile_*.*_s_in_*", "u_tile_*.*_n_out_credit", "u_tile_*.*_s_out_credit",
         "u_tile_r*c3.act_e_in_*", "u_tile_r*c3.wgt_e_in_*"]
reason = "tile inputs that no router of the tile reads (north and south mesh ports, and the east act and wgt inputs) are left unconnected; the tile lists them as unread inputs"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters through its own two-flop synchronizer, cleared by the pin until the PLL first locks"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode bypasses the lock term of both synchronizer clears, and the tester holds both resets high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
gated_by = ["pll_cfg_en"]
reason = "LOCK comes from the reference clock and is synchronized on the root clock; EN clears the synchronizer while the PLL is off"

[[crossing]]
scheme = "reset"
from = ["pll_cfg_en"]
to = ["u_clock_root.u_lock_sync.first_stage", "u_clock_root.u_lock_sync.sync_out"]
modes = ["func"]
reason = "EN low clears both stages of the lock synchronizer, which then restarts from the PLL's next lock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_r0c0.scan_in", "u_tile_r1c0.scan_in"]
modes = ["func"]
reason = "a chain's input is read only while scan_en is high, in shift mode; in functional mode scan_en holds every scan flop on its D input"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's own flops for scan flops and stitches them into chains 8 and 9 from scan_in[9:8] to scan_out[9:8], while chains 0 to 7 run through the tiles, whose RTL ties scan_out low as the top's RTL ties scan_out[9:8]"
