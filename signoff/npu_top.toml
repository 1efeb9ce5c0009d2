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
  ["M9", 14.860, 108.060], ["M9", 14.860, 112.060], ["M9", 14.860, 116.060], ["M9", 14.860, 120.060], ["M9", 6.860, 108.060], ["M9", 6.860, 112.060], ["M9", 6.860, 116.060], ["M9", 6.860, 120.060],
  ["M9", 14.860, 158.060], ["M9", 14.860, 162.060], ["M9", 14.860, 166.060], ["M9", 14.860, 170.060], ["M9", 6.860, 158.060], ["M9", 6.860, 162.060], ["M9", 6.860, 166.060], ["M9", 6.860, 170.060],
  ["M9", 14.860, 208.060], ["M9", 14.860, 212.060], ["M9", 14.860, 216.060], ["M9", 14.860, 220.060], ["M9", 6.860, 208.060], ["M9", 6.860, 212.060], ["M9", 6.860, 216.060], ["M9", 6.860, 220.060],
  ["M9", 14.860, 258.060], ["M9", 14.860, 262.060], ["M9", 14.860, 266.060], ["M9", 14.860, 270.060], ["M9", 6.860, 258.060], ["M9", 6.860, 262.060], ["M9", 6.860, 266.060], ["M9", 6.860, 270.060],
  ["M9", 62.860, 108.060], ["M9", 62.860, 112.060], ["M9", 62.860, 116.060], ["M9", 62.860, 120.060], ["M9", 54.860, 108.060], ["M9", 54.860, 112.060], ["M9", 54.860, 116.060], ["M9", 54.860, 120.060],
  ["M9", 62.860, 158.060], ["M9", 62.860, 162.060], ["M9", 62.860, 166.060], ["M9", 62.860, 170.060], ["M9", 54.860, 158.060], ["M9", 54.860, 162.060], ["M9", 54.860, 166.060], ["M9", 54.860, 170.060],
  ["M9", 62.860, 208.060], ["M9", 62.860, 212.060], ["M9", 62.860, 216.060], ["M9", 62.860, 220.060], ["M9", 54.860, 208.060], ["M9", 54.860, 212.060], ["M9", 54.860, 216.060], ["M9", 54.860, 220.060],
  ["M9", 62.860, 258.060], ["M9", 62.860, 262.060], ["M9", 62.860, 266.060], ["M9", 62.860, 270.060], ["M9", 54.860, 258.060], ["M9", 54.860, 262.060], ["M9", 54.860, 266.060], ["M9", 54.860, 270.060],
  ["M9", 118.860, 8.060], ["M9", 118.860, 12.060], ["M9", 118.860, 16.060], ["M9", 118.860, 20.060], ["M9", 110.860, 8.060], ["M9", 110.860, 12.060], ["M9", 110.860, 16.060], ["M9", 110.860, 20.060],
  ["M9", 118.860, 58.060], ["M9", 118.860, 62.060], ["M9", 118.860, 66.060], ["M9", 118.860, 70.060], ["M9", 110.860, 58.060], ["M9", 110.860, 62.060], ["M9", 110.860, 66.060], ["M9", 110.860, 70.060],
  ["M9", 118.860, 108.060], ["M9", 118.860, 112.060], ["M9", 118.860, 116.060], ["M9", 118.860, 120.060], ["M9", 110.860, 108.060], ["M9", 110.860, 112.060], ["M9", 110.860, 116.060], ["M9", 110.860, 120.060],
  ["M9", 118.860, 158.060], ["M9", 118.860, 162.060], ["M9", 118.860, 166.060], ["M9", 118.860, 170.060], ["M9", 110.860, 158.060], ["M9", 110.860, 162.060], ["M9", 110.860, 166.060], ["M9", 110.860, 170.060],
  ["M9", 118.860, 208.060], ["M9", 118.860, 212.060], ["M9", 118.860, 216.060], ["M9", 118.860, 220.060], ["M9", 110.860, 208.060], ["M9", 110.860, 212.060], ["M9", 110.860, 216.060], ["M9", 110.860, 220.060],
  ["M9", 118.860, 258.060], ["M9", 118.860, 262.060], ["M9", 118.860, 266.060], ["M9", 118.860, 270.060], ["M9", 110.860, 258.060], ["M9", 110.860, 262.060], ["M9", 110.860, 266.060], ["M9", 110.860, 270.060],
  ["M9", 166.860, 8.060], ["M9", 166.860, 12.060], ["M9", 166.860, 16.060], ["M9", 166.860, 20.060], ["M9", 158.860, 8.060], ["M9", 158.860, 12.060], ["M9", 158.860, 16.060], ["M9", 158.860, 20.060],
  ["M9", 166.860, 58.060], ["M9", 166.860, 62.060], ["M9", 166.860, 66.060], ["M9", 166.860, 70.060], ["M9", 158.860, 58.060], ["M9", 158.860, 62.060], ["M9", 158.860, 66.060], ["M9", 158.860, 70.060],
  ["M9", 166.860, 108.060], ["M9", 166.860, 112.060], ["M9", 166.860, 116.060], ["M9", 166.860, 120.060], ["M9", 158.860, 108.060], ["M9", 158.860, 112.060], ["M9", 158.860, 116.060], ["M9", 158.860, 120.060],
  ["M9", 166.860, 158.060], ["M9", 166.860, 162.060], ["M9", 166.860, 166.060], ["M9", 166.860, 170.060], ["M9", 158.860, 158.060], ["M9", 158.860, 162.060], ["M9", 158.860, 166.060], ["M9", 158.860, 170.060],
  ["M9", 166.860, 208.060], ["M9", 166.860, 212.060], ["M9", 166.860, 216.060], ["M9", 166.860, 220.060], ["M9", 158.860, 208.060], ["M9", 158.860, 212.060], ["M9", 158.860, 216.060], ["M9", 158.860, 220.060],
  ["M9", 166.860, 258.060], ["M9", 166.860, 262.060], ["M9", 166.860, 266.060], ["M9", 166.860, 270.060], ["M9", 158.860, 258.060], ["M9", 158.860, 262.060], ["M9", 158.860, 266.060], ["M9", 158.860, 270.060],
  ["M9", 214.860, 8.060], ["M9", 214.860, 12.060], ["M9", 214.860, 16.060], ["M9", 214.860, 20.060], ["M9", 206.860, 8.060], ["M9", 206.860, 12.060], ["M9", 206.860, 16.060], ["M9", 206.860, 20.060],
  ["M9", 214.860, 58.060], ["M9", 214.860, 62.060], ["M9", 214.860, 66.060], ["M9", 214.860, 70.060], ["M9", 206.860, 58.060], ["M9", 206.860, 62.060], ["M9", 206.860, 66.060], ["M9", 206.860, 70.060],
  ["M9", 214.860, 108.060], ["M9", 214.860, 112.060], ["M9", 214.860, 116.060], ["M9", 214.860, 120.060], ["M9", 206.860, 108.060], ["M9", 206.860, 112.060], ["M9", 206.860, 116.060], ["M9", 206.860, 120.060],
  ["M9", 214.860, 158.060], ["M9", 214.860, 162.060], ["M9", 214.860, 166.060], ["M9", 214.860, 170.060], ["M9", 206.860, 158.060], ["M9", 206.860, 162.060], ["M9", 206.860, 166.060], ["M9", 206.860, 170.060],
  ["M9", 214.860, 208.060], ["M9", 214.860, 212.060], ["M9", 214.860, 216.060], ["M9", 214.860, 220.060], ["M9", 206.860, 208.060], ["M9", 206.860, 212.060], ["M9", 206.860, 216.060], ["M9", 206.860, 220.060],
  ["M9", 214.860, 258.060], ["M9", 214.860, 262.060], ["M9", 214.860, 266.060], ["M9", 214.860, 270.060], ["M9", 206.860, 258.060], ["M9", 206.860, 262.060], ["M9", 206.860, 266.060], ["M9", 206.860, 270.060],
  ["M9", 262.860, 8.060], ["M9", 262.860, 12.060], ["M9", 262.860, 16.060], ["M9", 262.860, 20.060], ["M9", 254.860, 8.060], ["M9", 254.860, 12.060], ["M9", 254.860, 16.060], ["M9", 254.860, 20.060],
  ["M9", 262.860, 58.060], ["M9", 262.860, 62.060], ["M9", 262.860, 66.060], ["M9", 262.860, 70.060], ["M9", 254.860, 58.060], ["M9", 254.860, 62.060], ["M9", 254.860, 66.060], ["M9", 254.860, 70.060],
  ["M9", 262.860, 108.060], ["M9", 262.860, 112.060], ["M9", 262.860, 116.060], ["M9", 262.860, 120.060], ["M9", 254.860, 108.060], ["M9", 254.860, 112.060], ["M9", 254.860, 116.060], ["M9", 254.860, 120.060],
  ["M9", 262.860, 158.060], ["M9", 262.860, 162.060], ["M9", 262.860, 166.060], ["M9", 262.860, 170.060], ["M9", 254.860, 158.060], ["M9", 254.860, 162.060], ["M9", 254.860, 166.060], ["M9", 254.860, 170.060],
  ["M9", 262.860, 208.060], ["M9", 262.860, 212.060], ["M9", 262.860, 216.060], ["M9", 262.860, 220.060], ["M9", 254.860, 208.060], ["M9", 254.860, 212.060], ["M9", 254.860, 216.060], ["M9", 254.860, 220.060],
  ["M9", 262.860, 258.060], ["M9", 262.860, 262.060], ["M9", 262.860, 266.060], ["M9", 262.860, 270.060], ["M9", 254.860, 258.060], ["M9", 254.860, 262.060], ["M9", 254.860, 266.060], ["M9", 254.860, 270.060],
  ["M9", 318.860, 8.060], ["M9", 318.860, 12.060], ["M9", 318.860, 16.060], ["M9", 318.860, 20.060], ["M9", 310.860, 8.060], ["M9", 310.860, 12.060], ["M9", 310.860, 16.060], ["M9", 310.860, 20.060],
  ["M9", 318.860, 58.060], ["M9", 318.860, 62.060], ["M9", 318.860, 66.060], ["M9", 318.860, 70.060], ["M9", 310.860, 58.060], ["M9", 310.860, 62.060], ["M9", 310.860, 66.060], ["M9", 310.860, 70.060],
  ["M9", 318.860, 108.060], ["M9", 318.860, 112.060], ["M9", 318.860, 116.060], ["M9", 318.860, 120.060], ["M9", 310.860, 108.060], ["M9", 310.860, 112.060], ["M9", 310.860, 116.060], ["M9", 310.860, 120.060],
  ["M9", 318.860, 158.060], ["M9", 318.860, 162.060], ["M9", 318.860, 166.060], ["M9", 318.860, 170.060], ["M9", 310.860, 158.060], ["M9", 310.860, 162.060], ["M9", 310.860, 166.060], ["M9", 310.860, 170.060],
  ["M9", 318.860, 208.060], ["M9", 318.860, 212.060], ["M9", 318.860, 216.060], ["M9", 318.860, 220.060], ["M9", 310.860, 208.060], ["M9", 310.860, 212.060], ["M9", 310.860, 216.060], ["M9", 310.860, 220.060],
  ["M9", 318.860, 258.060], ["M9", 318.860, 262.060], ["M9", 318.860, 266.060], ["M9", 318.860, 270.060], ["M9", 310.860, 258.060], ["M9", 310.860, 262.060], ["M9", 310.860, 266.060], ["M9", 310.860, 270.060],
  ["M9", 366.860, 8.060], ["M9", 366.860, 12.060], ["M9", 366.860, 16.060], ["M9", 366.860, 20.060], ["M9", 358.860, 8.060], ["M9", 358.860, 12.060], ["M9", 358.860, 16.060], ["M9", 358.860, 20.060],
  ["M9", 366.860, 58.060], ["M9", 366.860, 62.060], ["M9", 366.860, 66.060], ["M9", 366.860, 70.060], ["M9", 358.860, 58.060], ["M9", 358.860, 62.060], ["M9", 358.860, 66.060], ["M9", 358.860, 70.060],
  ["M9", 366.860, 108.060], ["M9", 366.860, 112.060], ["M9", 366.860, 116.060], ["M9", 366.860, 120.060], ["M9", 358.860, 108.060], ["M9", 358.860, 112.060], ["M9", 358.860, 116.060], ["M9", 358.860, 120.060],
  ["M9", 366.860, 158.060], ["M9", 366.860, 162.060], ["M9", 366.860, 166.060], ["M9", 366.860, 170.060], ["M9", 358.860, 158.060], ["M9", 358.860, 162.060], ["M9", 358.860, 166.060], ["M9", 358.860, 170.060],
  ["M9", 366.860, 208.060], ["M9", 366.860, 212.060], ["M9", 366.860, 216.060], ["M9", 366.860, 220.060], ["M9", 358.860, 208.060], ["M9", 358.860, 212.060], ["M9", 358.860, 216.060], ["M9", 358.860, 220.060],
  ["M9", 366.860, 258.060], ["M9", 366.860, 262.060], ["M9", 366.860, 266.060], ["M9", 366.860, 270.060], ["M9", 358.860, 258.060], ["M9", 358.860, 262.060], ["M9", 358.860, 266.060], ["M9", 358.860, 270.060],
  ["M9", 414.860, 8.060], ["M9", 414.860, 12.060], ["M9", 414.860, 16.060], ["M9", 414.860, 20.060], ["M9", 406.860, 8.060], ["M9", 406.860, 12.060], ["M9", 406.860, 16.060], ["M9", 406.860, 20.060],
  ["M9", 414.860, 58.060], ["M9", 414.860, 62.060], ["M9", 414.860, 66.060], ["M9", 414.860, 70.060], ["M9", 406.860, 58.060], ["M9", 406.860, 62.060], ["M9", 406.860, 66.060], ["M9", 406.860, 70.060],
  ["M9", 414.860, 108.060], ["M9", 414.860, 112.060], ["M9", 414.860, 116.060], ["M9", 414.860, 120.060], ["M9", 406.860, 108.060], ["M9", 406.860, 112.060], ["M9", 406.860, 116.060], ["M9", 406.860, 120.060],
  ["M9", 414.860, 158.060], ["M9", 414.860, 162.060], ["M9", 414.860, 166.060], ["M9", 414.860, 170.060], ["M9", 406.860, 158.060], ["M9", 406.860, 162.060], ["M9", 406.860, 166.060], ["M9", 406.860, 170.060],
  ["M9", 414.860, 208.060], ["M9", 414.860, 212.060], ["M9", 414.860, 216.060], ["M9", 414.860, 220.060], ["M9", 406.860, 208.060], ["M9", 406.860, 212.060], ["M9", 406.860, 216.060], ["M9", 406.860, 220.060],
  ["M9", 414.860, 258.060], ["M9", 414.860, 262.060], ["M9", 414.860, 266.060], ["M9", 414.860, 270.060], ["M9", 406.860, 258.060], ["M9", 406.860, 262.060], ["M9", 406.860, 266.060], ["M9", 406.860, 270.060],
  ["M9", 462.860, 8.060], ["M9", 462.860, 12.060], ["M9", 462.860, 16.060], ["M9", 462.860, 20.060], ["M9", 454.860, 8.060], ["M9", 454.860, 12.060], ["M9", 454.860, 16.060], ["M9", 454.860, 20.060],
  ["M9", 462.860, 58.060], ["M9", 462.860, 62.060], ["M9", 462.860, 66.060], ["M9", 462.860, 70.060], ["M9", 454.860, 58.060], ["M9", 454.860, 62.060], ["M9", 454.860, 66.060], ["M9", 454.860, 70.060],
  ["M9", 462.860, 108.060], ["M9", 462.860, 112.060], ["M9", 462.860, 116.060], ["M9", 462.860, 120.060], ["M9", 454.860, 108.060], ["M9", 454.860, 112.060], ["M9", 454.860, 116.060], ["M9", 454.860, 120.060],
  ["M9", 462.860, 158.060], ["M9", 462.860, 162.060], ["M9", 462.860, 166.060], ["M9", 462.860, 170.060], ["M9", 454.860, 158.060], ["M9", 454.860, 162.060], ["M9", 454.860, 166.060], ["M9", 454.860, 170.060],
  ["M9", 462.860, 208.060], ["M9", 462.860, 212.060], ["M9", 462.860, 216.060], ["M9", 462.860, 220.060], ["M9", 454.860, 208.060], ["M9", 454.860, 212.060], ["M9", 454.860, 216.060], ["M9", 454.860, 220.060],
  ["M9", 462.860, 258.060], ["M9", 462.860, 262.060], ["M9", 462.860, 266.060], ["M9", 462.860, 270.060], ["M9", 454.860, 258.060], ["M9", 454.860, 262.060], ["M9", 454.860, 266.060], ["M9", 454.860, 270.060],
  ["M9", 518.860, 8.060], ["M9", 518.860, 12.060], ["M9", 518.860, 16.060], ["M9", 518.860, 20.060], ["M9", 510.860, 8.060], ["M9", 510.860, 12.060], ["M9", 510.860, 16.060], ["M9", 510.860, 20.060],
  ["M9", 518.860, 58.060], ["M9", 518.860, 62.060], ["M9", 518.860, 66.060], ["M9", 518.860, 70.060], ["M9", 510.860, 58.060], ["M9", 510.860, 62.060], ["M9", 510.860, 66.060], ["M9", 510.860, 70.060],
  ["M9", 518.860, 108.060], ["M9", 518.860, 112.060], ["M9", 518.860, 116.060], ["M9", 518.860, 120.060], ["M9", 510.860, 108.060], ["M9", 510.860, 112.060], ["M9", 510.860, 116.060], ["M9", 510.860, 120.060],
  ["M9", 518.860, 158.060], ["M9", 518.860, 162.060], ["M9", 518.860, 166.060], ["M9", 518.860, 170.060], ["M9", 510.860, 158.060], ["M9", 510.860, 162.060], ["M9", 510.860, 166.060], ["M9", 510.860, 170.060],
  ["M9", 518.860, 208.060], ["M9", 518.860, 212.060], ["M9", 518.860, 216.060], ["M9", 518.860, 220.060], ["M9", 510.860, 208.060], ["M9", 510.860, 212.060], ["M9", 510.860, 216.060], ["M9", 510.860, 220.060],
  ["M9", 518.860, 258.060], ["M9", 518.860, 262.060], ["M9", 518.860, 266.060], ["M9", 518.860, 270.060], ["M9", 510.860, 258.060], ["M9", 510.860, 262.060], ["M9", 510.860, 266.060], ["M9", 510.860, 270.060],
  ["M9", 566.860, 8.060], ["M9", 566.860, 12.060], ["M9", 566.860, 16.060], ["M9", 566.860, 20.060], ["M9", 558.860, 8.060], ["M9", 558.860, 12.060], ["M9", 558.860, 16.060], ["M9", 558.860, 20.060],
  ["M9", 566.860, 58.060], ["M9", 566.860, 62.060], ["M9", 566.860, 66.060], ["M9", 566.860, 70.060], ["M9", 558.860, 58.060], ["M9", 558.860, 62.060], ["M9", 558.860, 66.060], ["M9", 558.860, 70.060],
  ["M9", 566.860, 108.060], ["M9", 566.860, 112.060], ["M9", 566.860, 116.060], ["M9", 566.860, 120.060], ["M9", 558.860, 108.060], ["M9", 558.860, 112.060], ["M9", 558.860, 116.060], ["M9", 558.860, 120.060],
  ["M9", 566.860, 158.060], ["M9", 566.860, 162.060], ["M9", 566.860, 166.060], ["M9", 566.860, 170.060], ["M9", 558.860, 158.060], ["M9", 558.860, 162.060], ["M9", 558.860, 166.060], ["M9", 558.860, 170.060],
  ["M9", 566.860, 208.060], ["M9", 566.860, 212.060], ["M9", 566.860, 216.060], ["M9", 566.860, 220.060], ["M9", 558.860, 208.060], ["M9", 558.860, 212.060], ["M9", 558.860, 216.060], ["M9", 558.860, 220.060],
  ["M9", 566.860, 258.060], ["M9", 566.860, 262.060], ["M9", 566.860, 266.060], ["M9", 566.860, 270.060], ["M9", 558.860, 258.060], ["M9", 558.860, 262.060], ["M9", 558.860, 266.060], ["M9", 558.860, 270.060],
  ["M9", 614.860, 8.060], ["M9", 614.860, 12.060], ["M9", 614.860, 16.060], ["M9", 614.860, 20.060], ["M9", 606.860, 8.060], ["M9", 606.860, 12.060], ["M9", 606.860, 16.060], ["M9", 606.860, 20.060],
  ["M9", 614.860, 58.060], ["M9", 614.860, 62.060], ["M9", 614.860, 66.060], ["M9", 614.860, 70.060], ["M9", 606.860, 58.060], ["M9", 606.860, 62.060], ["M9", 606.860, 66.060], ["M9", 606.860, 70.060],
  ["M9", 614.860, 108.060], ["M9", 614.860, 112.060], ["M9", 614.860, 116.060], ["M9", 614.860, 120.060], ["M9", 606.860, 108.060], ["M9", 606.860, 112.060], ["M9", 606.860, 116.060], ["M9", 606.860, 120.060],
  ["M9", 614.860, 158.060], ["M9", 614.860, 162.060], ["M9", 614.860, 166.060], ["M9", 614.860, 170.060], ["M9", 606.860, 158.060], ["M9", 606.860, 162.060], ["M9", 606.860, 166.060], ["M9", 606.860, 170.060],
  ["M9", 614.860, 208.060], ["M9", 614.860, 212.060], ["M9", 614.860, 216.060], ["M9", 614.860, 220.060], ["M9", 606.860, 208.060], ["M9", 606.860, 212.060], ["M9", 606.860, 216.060], ["M9", 606.860, 220.060],
  ["M9", 614.860, 258.060], ["M9", 614.860, 262.060], ["M9", 614.860, 266.060], ["M9", 614.860, 270.060], ["M9", 606.860, 258.060], ["M9", 606.860, 262.060], ["M9", 606.860, 266.060], ["M9", 606.860, 270.060],
  ["M9", 662.860, 8.060], ["M9", 662.860, 12.060], ["M9", 662.860, 16.060], ["M9", 662.860, 20.060], ["M9", 654.860, 8.060], ["M9", 654.860, 12.060], ["M9", 654.860, 16.060], ["M9", 654.860, 20.060],
  ["M9", 662.860, 58.060], ["M9", 662.860, 62.060], ["M9", 662.860, 66.060], ["M9", 662.860, 70.060], ["M9", 654.860, 58.060], ["M9", 654.860, 62.060], ["M9", 654.860, 66.060], ["M9", 654.860, 70.060],
  ["M9", 662.860, 108.060], ["M9", 662.860, 112.060], ["M9", 662.860, 116.060], ["M9", 662.860, 120.060], ["M9", 654.860, 108.060], ["M9", 654.860, 112.060], ["M9", 654.860, 116.060], ["M9", 654.860, 120.060],
  ["M9", 662.860, 158.060], ["M9", 662.860, 162.060], ["M9", 662.860, 166.060], ["M9", 662.860, 170.060], ["M9", 654.860, 158.060], ["M9", 654.860, 162.060], ["M9", 654.860, 166.060], ["M9", 654.860, 170.060],
  ["M9", 662.860, 208.060], ["M9", 662.860, 212.060], ["M9", 662.860, 216.060], ["M9", 662.860, 220.060], ["M9", 654.860, 208.060], ["M9", 654.860, 212.060], ["M9", 654.860, 216.060], ["M9", 654.860, 220.060],
  ["M9", 662.860, 258.060], ["M9", 662.860, 262.060], ["M9", 662.860, 266.060], ["M9", 662.860, 270.060], ["M9", 654.860, 258.060], ["M9", 654.860, 262.060], ["M9", 654.860, 266.060], ["M9", 654.860, 270.060],
]
sources.VSS = [
  ["M9", 42.860, 83.060], ["M9", 42.860, 87.060], ["M9", 42.860, 91.060], ["M9", 42.860, 95.060], ["M9", 34.860, 83.060], ["M9", 34.860, 87.060], ["M9", 34.860, 91.060], ["M9", 34.860, 95.060],
  ["M9", 42.860, 133.060], ["M9", 42.860, 137.060], ["M9", 42.860, 141.060], ["M9", 42.860, 145.060], ["M9", 34.860, 133.060], ["M9", 34.860, 137.060], ["M9", 34.860, 141.060], ["M9", 34.860, 145.060],
  ["M9", 42.860, 183.060], ["M9", 42.860, 187.060], ["M9", 42.860, 191.060], ["M9", 42.860, 195.060], ["M9", 34.860, 183.060], ["M9", 34.860, 187.060], ["M9", 34.860, 191.060], ["M9", 34.860, 195.060],
  ["M9", 42.860, 233.060], ["M9", 42.860, 237.060], ["M9", 42.860, 241.060], ["M9", 42.860, 245.060], ["M9", 34.860, 233.060], ["M9", 34.860, 237.060], ["M9", 34.860, 241.060], ["M9", 34.860, 245.060],
  ["M9", 42.860, 283.060], ["M9", 42.860, 287.060], ["M9", 42.860, 291.060], ["M9", 34.860, 283.060], ["M9", 34.860, 287.060], ["M9", 34.860, 291.060],
  ["M9", 90.860, 33.060], ["M9", 90.860, 37.060], ["M9", 90.860, 41.060], ["M9", 90.860, 45.060], ["M9", 82.860, 33.060], ["M9", 82.860, 37.060], ["M9", 82.860, 41.060], ["M9", 82.860, 45.060],
  ["M9", 90.860, 83.060], ["M9", 90.860, 87.060], ["M9", 90.860, 91.060], ["M9", 90.860, 95.060], ["M9", 82.860, 83.060], ["M9", 82.860, 87.060], ["M9", 82.860, 91.060], ["M9", 82.860, 95.060],
  ["M9", 90.860, 133.060], ["M9", 90.860, 137.060], ["M9", 90.860, 141.060], ["M9", 90.860, 145.060], ["M9", 82.860, 133.060], ["M9", 82.860, 137.060], ["M9", 82.860, 141.060], ["M9", 82.860, 145.060],
  ["M9", 90.860, 183.060], ["M9", 90.860, 187.060], ["M9", 90.860, 191.060], ["M9", 90.860, 195.060], ["M9", 82.860, 183.060], ["M9", 82.860, 187.060], ["M9", 82.860, 191.060], ["M9", 82.860, 195.060],
  ["M9", 90.860, 233.060], ["M9", 90.860, 237.060], ["M9", 90.860, 241.060], ["M9", 90.860, 245.060], ["M9", 82.860, 233.060], ["M9", 82.860, 237.060], ["M9", 82.860, 241.060], ["M9", 82.860, 245.060],
  ["M9", 90.860, 283.060], ["M9", 90.860, 287.060], ["M9", 90.860, 291.060], ["M9", 82.860, 283.060], ["M9", 82.860, 287.060], ["M9", 82.860, 291.060],
  ["M9", 138.860, 33.060], ["M9", 138.860, 37.060], ["M9", 138.860, 41.060], ["M9", 138.860, 45.060], ["M9", 130.860, 33.060], ["M9", 130.860, 37.060], ["M9", 130.860, 41.060], ["M9", 130.860, 45.060],
  ["M9", 138.860, 83.060], ["M9", 138.860, 87.060], ["M9", 138.860, 91.060], ["M9", 138.860, 95.060], ["M9", 130.860, 83.060], ["M9", 130.860, 87.060], ["M9", 130.860, 91.060], ["M9", 130.860, 95.060],
  ["M9", 138.860, 133.060], ["M9", 138.860, 137.060], ["M9", 138.860, 141.060], ["M9", 138.860, 145.060], ["M9", 130.860, 133.060], ["M9", 130.860, 137.060], ["M9", 130.860, 141.060], ["M9", 130.860, 145.060],
  ["M9", 138.860, 183.060], ["M9", 138.860, 187.060], ["M9", 138.860, 191.060], ["M9", 138.860, 195.060], ["M9", 130.860, 183.060], ["M9", 130.860, 187.060], ["M9", 130.860, 191.060], ["M9", 130.860, 195.060],
  ["M9", 138.860, 233.060], ["M9", 138.860, 237.060], ["M9", 138.860, 241.060], ["M9", 138.860, 245.060], ["M9", 130.860, 233.060], ["M9", 130.860, 237.060], ["M9", 130.860, 241.060], ["M9", 130.860, 245.060],
  ["M9", 138.860, 283.060], ["M9", 138.860, 287.060], ["M9", 138.860, 291.060], ["M9", 130.860, 283.060], ["M9", 130.860, 287.060], ["M9", 130.860, 291.060],
  ["M9", 186.860, 33.060], ["M9", 186.860, 37.060], ["M9", 186.860, 41.060], ["M9", 186.860, 45.060], ["M9", 178.860, 33.060], ["M9", 178.860, 37.060], ["M9", 178.860, 41.060], ["M9", 178.860, 45.060],
  ["M9", 186.860, 83.060], ["M9", 186.860, 87.060], ["M9", 186.860, 91.060], ["M9", 186.860, 95.060], ["M9", 178.860, 83.060], ["M9", 178.860, 87.060], ["M9", 178.860, 91.060], ["M9", 178.860, 95.060],
  ["M9", 186.860, 133.060], ["M9", 186.860, 137.060], ["M9", 186.860, 141.060], ["M9", 186.860, 145.060], ["M9", 178.860, 133.060], ["M9", 178.860, 137.060], ["M9", 178.860, 141.060], ["M9", 178.860, 145.060],
  ["M9", 186.860, 183.060], ["M9", 186.860, 187.060], ["M9", 186.860, 191.060], ["M9", 186.860, 195.060], ["M9", 178.860, 183.060], ["M9", 178.860, 187.060], ["M9", 178.860, 191.060], ["M9", 178.860, 195.060],
  ["M9", 186.860, 233.060], ["M9", 186.860, 237.060], ["M9", 186.860, 241.060], ["M9", 186.860, 245.060], ["M9", 178.860, 233.060], ["M9", 178.860, 237.060], ["M9", 178.860, 241.060], ["M9", 178.860, 245.060],
  ["M9", 186.860, 283.060], ["M9", 186.860, 287.060], ["M9", 186.860, 291.060], ["M9", 178.860, 283.060], ["M9", 178.860, 287.060], ["M9", 178.860, 291.060],
  ["M9", 242.860, 33.060], ["M9", 242.860, 37.060], ["M9", 242.860, 41.060], ["M9", 242.860, 45.060], ["M9", 234.860, 33.060], ["M9", 234.860, 37.060], ["M9", 234.860, 41.060], ["M9", 234.860, 45.060],
  ["M9", 242.860, 83.060], ["M9", 242.860, 87.060], ["M9", 242.860, 91.060], ["M9", 242.860, 95.060], ["M9", 234.860, 83.060], ["M9", 234.860, 87.060], ["M9", 234.860, 91.060], ["M9", 234.860, 95.060],
  ["M9", 242.860, 133.060], ["M9", 242.860, 137.060], ["M9", 242.860, 141.060], ["M9", 242.860, 145.060], ["M9", 234.860, 133.060], ["M9", 234.860, 137.060], ["M9", 234.860, 141.060], ["M9", 234.860, 145.060],
  ["M9", 242.860, 183.060], ["M9", 242.860, 187.060], ["M9", 242.860, 191.060], ["M9", 242.860, 195.060], ["M9", 234.860, 183.060], ["M9", 234.860, 187.060], ["M9", 234.860, 191.060], ["M9", 234.860, 195.060],
  ["M9", 242.860, 233.060], ["M9", 242.860, 237.060], ["M9", 242.860, 241.060], ["M9", 242.860, 245.060], ["M9", 234.860, 233.060], ["M9", 234.860, 237.060], ["M9", 234.860, 241.060], ["M9", 234.860, 245.060],
  ["M9", 242.860, 283.060], ["M9", 242.860, 287.060], ["M9", 242.860, 291.060], ["M9", 234.860, 283.060], ["M9", 234.860, 287.060], ["M9", 234.860, 291.060],
  ["M9", 290.860, 33.060], ["M9", 290.860, 37.060], ["M9", 290.860, 41.060], ["M9", 290.860, 45.060], ["M9", 282.860, 33.060], ["M9", 282.860, 37.060], ["M9", 282.860, 41.060], ["M9", 282.860, 45.060],
  ["M9", 290.860, 83.060], ["M9", 290.860, 87.060], ["M9", 290.860, 91.060], ["M9", 290.860, 95.060], ["M9", 282.860, 83.060], ["M9", 282.860, 87.060], ["M9", 282.860, 91.060], ["M9", 282.860, 95.060],
  ["M9", 290.860, 133.060], ["M9", 290.860, 137.060], ["M9", 290.860, 141.060], ["M9", 290.860, 145.060], ["M9", 282.860, 133.060], ["M9", 282.860, 137.060], ["M9", 282.860, 141.060], ["M9", 282.860, 145.060],
  ["M9", 290.860, 183.060], ["M9", 290.860, 187.060], ["M9", 290.860, 191.060], ["M9", 290.860, 195.060], ["M9", 282.860, 183.060], ["M9", 282.860, 187.060], ["M9", 282.860, 191.060], ["M9", 282.860, 195.060],
  ["M9", 290.860, 233.060], ["M9", 290.860, 237.060], ["M9", 290.860, 241.060], ["M9", 290.860, 245.060], ["M9", 282.860, 233.060], ["M9", 282.860, 237.060], ["M9", 282.860, 241.060], ["M9", 282.860, 245.060],
  ["M9", 290.860, 283.060], ["M9", 290.860, 287.060], ["M9", 290.860, 291.060], ["M9", 282.860, 283.060], ["M9", 282.860, 287.060], ["M9", 282.860, 291.060],
  ["M9", 338.860, 33.060], ["M9", 338.860, 37.060], ["M9", 338.860, 41.060], ["M9", 338.860, 45.060], ["M9", 330.860, 33.060], ["M9", 330.860, 37.060], ["M9", 330.860, 41.060], ["M9", 330.860, 45.060],
  ["M9", 338.860, 83.060], ["M9", 338.860, 87.060], ["M9", 338.860, 91.060], ["M9", 338.860, 95.060], ["M9", 330.860, 83.060], ["M9", 330.860, 87.060], ["M9", 330.860, 91.060], ["M9", 330.860, 95.060],
  ["M9", 338.860, 133.060], ["M9", 338.860, 137.060], ["M9", 338.860, 141.060], ["M9", 338.860, 145.060], ["M9", 330.860, 133.060], ["M9", 330.860, 137.060], ["M9", 330.860, 141.060], ["M9", 330.860, 145.060],
  ["M9", 338.860, 183.060], ["M9", 338.860, 187.060], ["M9", 338.860, 191.060], ["M9", 338.860, 195.060], ["M9", 330.860, 183.060], ["M9", 330.860, 187.060], ["M9", 330.860, 191.060], ["M9", 330.860, 195.060],
  ["M9", 338.860, 233.060], ["M9", 338.860, 237.060], ["M9", 338.860, 241.060], ["M9", 338.860, 245.060], ["M9", 330.860, 233.060], ["M9", 330.860, 237.060], ["M9", 330.860, 241.060], ["M9", 330.860, 245.060],
  ["M9", 338.860, 283.060], ["M9", 338.860, 287.060], ["M9", 338.860, 291.060], ["M9", 330.860, 283.060], ["M9", 330.860, 287.060], ["M9", 330.860, 291.060],
  ["M9", 386.860, 33.060], ["M9", 386.860, 37.060], ["M9", 386.860, 41.060], ["M9", 386.860, 45.060], ["M9", 378.860, 33.060], ["M9", 378.860, 37.060], ["M9", 378.860, 41.060], ["M9", 378.860, 45.060],
  ["M9", 386.860, 83.060], ["M9", 386.860, 87.060], ["M9", 386.860, 91.060], ["M9", 386.860, 95.060], ["M9", 378.860, 83.060], ["M9", 378.860, 87.060], ["M9", 378.860, 91.060], ["M9", 378.860, 95.060],
  ["M9", 386.860, 133.060], ["M9", 386.860, 137.060], ["M9", 386.860, 141.060], ["M9", 386.860, 145.060], ["M9", 378.860, 133.060], ["M9", 378.860, 137.060], ["M9", 378.860, 141.060], ["M9", 378.860, 145.060],
  ["M9", 386.860, 183.060], ["M9", 386.860, 187.060], ["M9", 386.860, 191.060], ["M9", 386.860, 195.060], ["M9", 378.860, 183.060], ["M9", 378.860, 187.060], ["M9", 378.860, 191.060], ["M9", 378.860, 195.060],
  ["M9", 386.860, 233.060], ["M9", 386.860, 237.060], ["M9", 386.860, 241.060], ["M9", 386.860, 245.060], ["M9", 378.860, 233.060], ["M9", 378.860, 237.060], ["M9", 378.860, 241.060], ["M9", 378.860, 245.060],
  ["M9", 386.860, 283.060], ["M9", 386.860, 287.060], ["M9", 386.860, 291.060], ["M9", 378.860, 283.060], ["M9", 378.860, 287.060], ["M9", 378.860, 291.060],
  ["M9", 442.860, 33.060], ["M9", 442.860, 37.060], ["M9", 442.860, 41.060], ["M9", 442.860, 45.060], ["M9", 434.860, 33.060], ["M9", 434.860, 37.060], ["M9", 434.860, 41.060], ["M9", 434.860, 45.060],
  ["M9", 442.860, 83.060], ["M9", 442.860, 87.060], ["M9", 442.860, 91.060], ["M9", 442.860, 95.060], ["M9", 434.860, 83.060], ["M9", 434.860, 87.060], ["M9", 434.860, 91.060], ["M9", 434.860, 95.060],
  ["M9", 442.860, 133.060], ["M9", 442.860, 137.060], ["M9", 442.860, 141.060], ["M9", 442.860, 145.060], ["M9", 434.860, 133.060], ["M9", 434.860, 137.060], ["M9", 434.860, 141.060], ["M9", 434.860, 145.060],
  ["M9", 442.860, 183.060], ["M9", 442.860, 187.060], ["M9", 442.860, 191.060], ["M9", 442.860, 195.060], ["M9", 434.860, 183.060], ["M9", 434.860, 187.060], ["M9", 434.860, 191.060], ["M9", 434.860, 195.060],
  ["M9", 442.860, 233.060], ["M9", 442.860, 237.060], ["M9", 442.860, 241.060], ["M9", 442.860, 245.060], ["M9", 434.860, 233.060], ["M9", 434.860, 237.060], ["M9", 434.860, 241.060], ["M9", 434.860, 245.060],
  ["M9", 442.860, 283.060], ["M9", 442.860, 287.060], ["M9", 442.860, 291.060], ["M9", 434.860, 283.060], ["M9", 434.860, 287.060], ["M9", 434.860, 291.060],
  ["M9", 490.860, 33.060], ["M9", 490.860, 37.060], ["M9", 490.860, 41.060], ["M9", 490.860, 45.060], ["M9", 482.860, 33.060], ["M9", 482.860, 37.060], ["M9", 482.860, 41.060], ["M9", 482.860, 45.060],
  ["M9", 490.860, 83.060], ["M9", 490.860, 87.060], ["M9", 490.860, 91.060], ["M9", 490.860, 95.060], ["M9", 482.860, 83.060], ["M9", 482.860, 87.060], ["M9", 482.860, 91.060], ["M9", 482.860, 95.060],
  ["M9", 490.860, 133.060], ["M9", 490.860, 137.060], ["M9", 490.860, 141.060], ["M9", 490.860, 145.060], ["M9", 482.860, 133.060], ["M9", 482.860, 137.060], ["M9", 482.860, 141.060], ["M9", 482.860, 145.060],
  ["M9", 490.860, 183.060], ["M9", 490.860, 187.060], ["M9", 490.860, 191.060], ["M9", 490.860, 195.060], ["M9", 482.860, 183.060], ["M9", 482.860, 187.060], ["M9", 482.860, 191.060], ["M9", 482.860, 195.060],
  ["M9", 490.860, 233.060], ["M9", 490.860, 237.060], ["M9", 490.860, 241.060], ["M9", 490.860, 245.060], ["M9", 482.860, 233.060], ["M9", 482.860, 237.060], ["M9", 482.860, 241.060], ["M9", 482.860, 245.060],
  ["M9", 490.860, 283.060], ["M9", 490.860, 287.060], ["M9", 490.860, 291.060], ["M9", 482.860, 283.060], ["M9", 482.860, 287.060], ["M9", 482.860, 291.060],
  ["M9", 538.860, 33.060], ["M9", 538.860, 37.060], ["M9", 538.860, 41.060], ["M9", 538.860, 45.060], ["M9", 530.860, 33.060], ["M9", 530.860, 37.060], ["M9", 530.860, 41.060], ["M9", 530.860, 45.060],
  ["M9", 538.860, 83.060], ["M9", 538.860, 87.060], ["M9", 538.860, 91.060], ["M9", 538.860, 95.060], ["M9", 530.860, 83.060], ["M9", 530.860, 87.060], ["M9", 530.860, 91.060], ["M9", 530.860, 95.060],
  ["M9", 538.860, 133.060], ["M9", 538.860, 137.060], ["M9", 538.860, 141.060], ["M9", 538.860, 145.060], ["M9", 530.860, 133.060], ["M9", 530.860, 137.060], ["M9", 530.860, 141.060], ["M9", 530.860, 145.060],
  ["M9", 538.860, 183.060], ["M9", 538.860, 187.060], ["M9", 538.860, 191.060], ["M9", 538.860, 195.060], ["M9", 530.860, 183.060], ["M9", 530.860, 187.060], ["M9", 530.860, 191.060], ["M9", 530.860, 195.060],
  ["M9", 538.860, 233.060], ["M9", 538.860, 237.060], ["M9", 538.860, 241.060], ["M9", 538.860, 245.060], ["M9", 530.860, 233.060], ["M9", 530.860, 237.060], ["M9", 530.860, 241.060], ["M9", 530.860, 245.060],
  ["M9", 538.860, 283.060], ["M9", 538.860, 287.060], ["M9", 538.860, 291.060], ["M9", 530.860, 283.060], ["M9", 530.860, 287.060], ["M9", 530.860, 291.060],
  ["M9", 586.860, 33.060], ["M9", 586.860, 37.060], ["M9", 586.860, 41.060], ["M9", 586.860, 45.060], ["M9", 578.860, 33.060], ["M9", 578.860, 37.060], ["M9", 578.860, 41.060], ["M9", 578.860, 45.060],
  ["M9", 586.860, 83.060], ["M9", 586.860, 87.060], ["M9", 586.860, 91.060], ["M9", 586.860, 95.060], ["M9", 578.860, 83.060], ["M9", 578.860, 87.060], ["M9", 578.860, 91.060], ["M9", 578.860, 95.060],
  ["M9", 586.860, 133.060], ["M9", 586.860, 137.060], ["M9", 586.860, 141.060], ["M9", 586.860, 145.060], ["M9", 578.860, 133.060], ["M9", 578.860, 137.060], ["M9", 578.860, 141.060], ["M9", 578.860, 145.060],
  ["M9", 586.860, 183.060], ["M9", 586.860, 187.060], ["M9", 586.860, 191.060], ["M9", 586.860, 195.060], ["M9", 578.860, 183.060], ["M9", 578.860, 187.060], ["M9", 578.860, 191.060], ["M9", 578.860, 195.060],
  ["M9", 586.860, 233.060], ["M9", 586.860, 237.060], ["M9", 586.860, 241.060], ["M9", 586.860, 245.060], ["M9", 578.860, 233.060], ["M9", 578.860, 237.060], ["M9", 578.860, 241.060], ["M9", 578.860, 245.060],
  ["M9", 586.860, 283.060], ["M9", 586.860, 287.060], ["M9", 586.860, 291.060], ["M9", 578.860, 283.060], ["M9", 578.860, 287.060], ["M9", 578.860, 291.060],
  ["M9", 642.860, 33.060], ["M9", 642.860, 37.060], ["M9", 642.860, 41.060], ["M9", 642.860, 45.060], ["M9", 634.860, 33.060], ["M9", 634.860, 37.060], ["M9", 634.860, 41.060], ["M9", 634.860, 45.060],
  ["M9", 642.860, 83.060], ["M9", 642.860, 87.060], ["M9", 642.860, 91.060], ["M9", 642.860, 95.060], ["M9", 634.860, 83.060], ["M9", 634.860, 87.060], ["M9", 634.860, 91.060], ["M9", 634.860, 95.060],
  ["M9", 642.860, 133.060], ["M9", 642.860, 137.060], ["M9", 642.860, 141.060], ["M9", 642.860, 145.060], ["M9", 634.860, 133.060], ["M9", 634.860, 137.060], ["M9", 634.860, 141.060], ["M9", 634.860, 145.060],
  ["M9", 642.860, 183.060], ["M9", 642.860, 187.060], ["M9", 642.860, 191.060], ["M9", 642.860, 195.060], ["M9", 634.860, 183.060], ["M9", 634.860, 187.060], ["M9", 634.860, 191.060], ["M9", 634.860, 195.060],
  ["M9", 642.860, 233.060], ["M9", 642.860, 237.060], ["M9", 642.860, 241.060], ["M9", 642.860, 245.060], ["M9", 634.860, 233.060], ["M9", 634.860, 237.060], ["M9", 634.860, 241.060], ["M9", 634.860, 245.060],
  ["M9", 642.860, 283.060], ["M9", 642.860, 287.060], ["M9", 642.860, 291.060], ["M9", 634.860, 283.060], ["M9", 634.860, 287.060], ["M9", 634.860, 291.060],
  ["M9", 690.860, 33.060], ["M9", 690.860, 37.060], ["M9", 690.860, 41.060], ["M9", 690.860, 45.060], ["M9", 682.860, 33.060], ["M9", 682.860, 37.060], ["M9", 682.860, 41.060], ["M9", 682.860, 45.060],
  ["M9", 690.860, 83.060], ["M9", 690.860, 87.060], ["M9", 690.860, 91.060], ["M9", 690.860, 95.060], ["M9", 682.860, 83.060], ["M9", 682.860, 87.060], ["M9", 682.860, 91.060], ["M9", 682.860, 95.060],
  ["M9", 690.860, 133.060], ["M9", 690.860, 137.060], ["M9", 690.860, 141.060], ["M9", 690.860, 145.060], ["M9", 682.860, 133.060], ["M9", 682.860, 137.060], ["M9", 682.860, 141.060], ["M9", 682.860, 145.060],
  ["M9", 690.860, 183.060], ["M9", 690.860, 187.060], ["M9", 690.860, 191.060], ["M9", 690.860, 195.060], ["M9", 682.860, 183.060], ["M9", 682.860, 187.060], ["M9", 682.860, 191.060], ["M9", 682.860, 195.060],
  ["M9", 690.860, 233.060], ["M9", 690.860, 237.060], ["M9", 690.860, 241.060], ["M9", 690.860, 245.060], ["M9", 682.860, 233.060], ["M9", 682.860, 237.060], ["M9", 682.860, 241.060], ["M9", 682.860, 245.060],
  ["M9", 690.860, 283.060], ["M9", 690.860, 287.060], ["M9", 690.860, 291.060], ["M9", 682.860, 283.060], ["M9", 682.860, 287.060], ["M9", 682.860, 291.060],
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
