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
  ["M9", 14.860, 72.260], ["M9", 14.860, 76.260], ["M9", 14.860, 80.260], ["M9", 14.860, 84.260], ["M9", 6.860, 72.260], ["M9", 6.860, 76.260], ["M9", 6.860, 80.260], ["M9", 6.860, 84.260],
  ["M9", 14.860, 122.260], ["M9", 14.860, 126.260], ["M9", 14.860, 130.260], ["M9", 14.860, 134.260], ["M9", 6.860, 122.260], ["M9", 6.860, 126.260], ["M9", 6.860, 130.260], ["M9", 6.860, 134.260],
  ["M9", 14.860, 172.260], ["M9", 14.860, 176.260], ["M9", 14.860, 180.260], ["M9", 14.860, 184.260], ["M9", 6.860, 172.260], ["M9", 6.860, 176.260], ["M9", 6.860, 180.260], ["M9", 6.860, 184.260],
  ["M9", 14.860, 222.260], ["M9", 14.860, 226.260], ["M9", 14.860, 230.260], ["M9", 14.860, 234.260], ["M9", 6.860, 222.260], ["M9", 6.860, 226.260], ["M9", 6.860, 230.260], ["M9", 6.860, 234.260],
  ["M9", 62.860, 72.260], ["M9", 62.860, 76.260], ["M9", 62.860, 80.260], ["M9", 62.860, 84.260], ["M9", 54.860, 72.260], ["M9", 54.860, 76.260], ["M9", 54.860, 80.260], ["M9", 54.860, 84.260],
  ["M9", 62.860, 122.260], ["M9", 62.860, 126.260], ["M9", 62.860, 130.260], ["M9", 62.860, 134.260], ["M9", 54.860, 122.260], ["M9", 54.860, 126.260], ["M9", 54.860, 130.260], ["M9", 54.860, 134.260],
  ["M9", 62.860, 172.260], ["M9", 62.860, 176.260], ["M9", 62.860, 180.260], ["M9", 62.860, 184.260], ["M9", 54.860, 172.260], ["M9", 54.860, 176.260], ["M9", 54.860, 180.260], ["M9", 54.860, 184.260],
  ["M9", 62.860, 222.260], ["M9", 62.860, 226.260], ["M9", 62.860, 230.260], ["M9", 62.860, 234.260], ["M9", 54.860, 222.260], ["M9", 54.860, 226.260], ["M9", 54.860, 230.260], ["M9", 54.860, 234.260],
  ["M9", 118.860, 22.260], ["M9", 118.860, 26.260], ["M9", 118.860, 30.260], ["M9", 118.860, 34.260], ["M9", 110.860, 22.260], ["M9", 110.860, 26.260], ["M9", 110.860, 30.260], ["M9", 110.860, 34.260],
  ["M9", 118.860, 72.260], ["M9", 118.860, 76.260], ["M9", 118.860, 80.260], ["M9", 118.860, 84.260], ["M9", 110.860, 72.260], ["M9", 110.860, 76.260], ["M9", 110.860, 80.260], ["M9", 110.860, 84.260],
  ["M9", 118.860, 122.260], ["M9", 118.860, 126.260], ["M9", 118.860, 130.260], ["M9", 118.860, 134.260], ["M9", 110.860, 122.260], ["M9", 110.860, 126.260], ["M9", 110.860, 130.260], ["M9", 110.860, 134.260],
  ["M9", 118.860, 172.260], ["M9", 118.860, 176.260], ["M9", 118.860, 180.260], ["M9", 118.860, 184.260], ["M9", 110.860, 172.260], ["M9", 110.860, 176.260], ["M9", 110.860, 180.260], ["M9", 110.860, 184.260],
  ["M9", 118.860, 222.260], ["M9", 118.860, 226.260], ["M9", 118.860, 230.260], ["M9", 118.860, 234.260], ["M9", 110.860, 222.260], ["M9", 110.860, 226.260], ["M9", 110.860, 230.260], ["M9", 110.860, 234.260],
  ["M9", 166.860, 22.260], ["M9", 166.860, 26.260], ["M9", 166.860, 30.260], ["M9", 166.860, 34.260], ["M9", 158.860, 22.260], ["M9", 158.860, 26.260], ["M9", 158.860, 30.260], ["M9", 158.860, 34.260],
  ["M9", 166.860, 72.260], ["M9", 166.860, 76.260], ["M9", 166.860, 80.260], ["M9", 166.860, 84.260], ["M9", 158.860, 72.260], ["M9", 158.860, 76.260], ["M9", 158.860, 80.260], ["M9", 158.860, 84.260],
  ["M9", 166.860, 122.260], ["M9", 166.860, 126.260], ["M9", 166.860, 130.260], ["M9", 166.860, 134.260], ["M9", 158.860, 122.260], ["M9", 158.860, 126.260], ["M9", 158.860, 130.260], ["M9", 158.860, 134.260],
  ["M9", 166.860, 172.260], ["M9", 166.860, 176.260], ["M9", 166.860, 180.260], ["M9", 166.860, 184.260], ["M9", 158.860, 172.260], ["M9", 158.860, 176.260], ["M9", 158.860, 180.260], ["M9", 158.860, 184.260],
  ["M9", 166.860, 222.260], ["M9", 166.860, 226.260], ["M9", 166.860, 230.260], ["M9", 166.860, 234.260], ["M9", 158.860, 222.260], ["M9", 158.860, 226.260], ["M9", 158.860, 230.260], ["M9", 158.860, 234.260],
  ["M9", 214.860, 22.260], ["M9", 214.860, 26.260], ["M9", 214.860, 30.260], ["M9", 214.860, 34.260], ["M9", 206.860, 22.260], ["M9", 206.860, 26.260], ["M9", 206.860, 30.260], ["M9", 206.860, 34.260],
  ["M9", 214.860, 72.260], ["M9", 214.860, 76.260], ["M9", 214.860, 80.260], ["M9", 214.860, 84.260], ["M9", 206.860, 72.260], ["M9", 206.860, 76.260], ["M9", 206.860, 80.260], ["M9", 206.860, 84.260],
  ["M9", 214.860, 122.260], ["M9", 214.860, 126.260], ["M9", 214.860, 130.260], ["M9", 214.860, 134.260], ["M9", 206.860, 122.260], ["M9", 206.860, 126.260], ["M9", 206.860, 130.260], ["M9", 206.860, 134.260],
  ["M9", 214.860, 172.260], ["M9", 214.860, 176.260], ["M9", 214.860, 180.260], ["M9", 214.860, 184.260], ["M9", 206.860, 172.260], ["M9", 206.860, 176.260], ["M9", 206.860, 180.260], ["M9", 206.860, 184.260],
  ["M9", 214.860, 222.260], ["M9", 214.860, 226.260], ["M9", 214.860, 230.260], ["M9", 214.860, 234.260], ["M9", 206.860, 222.260], ["M9", 206.860, 226.260], ["M9", 206.860, 230.260], ["M9", 206.860, 234.260],
  ["M9", 262.860, 22.260], ["M9", 262.860, 26.260], ["M9", 262.860, 30.260], ["M9", 262.860, 34.260], ["M9", 254.860, 22.260], ["M9", 254.860, 26.260], ["M9", 254.860, 30.260], ["M9", 254.860, 34.260],
  ["M9", 262.860, 72.260], ["M9", 262.860, 76.260], ["M9", 262.860, 80.260], ["M9", 262.860, 84.260], ["M9", 254.860, 72.260], ["M9", 254.860, 76.260], ["M9", 254.860, 80.260], ["M9", 254.860, 84.260],
  ["M9", 262.860, 122.260], ["M9", 262.860, 126.260], ["M9", 262.860, 130.260], ["M9", 262.860, 134.260], ["M9", 254.860, 122.260], ["M9", 254.860, 126.260], ["M9", 254.860, 130.260], ["M9", 254.860, 134.260],
  ["M9", 262.860, 172.260], ["M9", 262.860, 176.260], ["M9", 262.860, 180.260], ["M9", 262.860, 184.260], ["M9", 254.860, 172.260], ["M9", 254.860, 176.260], ["M9", 254.860, 180.260], ["M9", 254.860, 184.260],
  ["M9", 262.860, 222.260], ["M9", 262.860, 226.260], ["M9", 262.860, 230.260], ["M9", 262.860, 234.260], ["M9", 254.860, 222.260], ["M9", 254.860, 226.260], ["M9", 254.860, 230.260], ["M9", 254.860, 234.260],
  ["M9", 318.860, 22.260], ["M9", 318.860, 26.260], ["M9", 318.860, 30.260], ["M9", 318.860, 34.260], ["M9", 310.860, 22.260], ["M9", 310.860, 26.260], ["M9", 310.860, 30.260], ["M9", 310.860, 34.260],
  ["M9", 318.860, 72.260], ["M9", 318.860, 76.260], ["M9", 318.860, 80.260], ["M9", 318.860, 84.260], ["M9", 310.860, 72.260], ["M9", 310.860, 76.260], ["M9", 310.860, 80.260], ["M9", 310.860, 84.260],
  ["M9", 318.860, 122.260], ["M9", 318.860, 126.260], ["M9", 318.860, 130.260], ["M9", 318.860, 134.260], ["M9", 310.860, 122.260], ["M9", 310.860, 126.260], ["M9", 310.860, 130.260], ["M9", 310.860, 134.260],
  ["M9", 318.860, 172.260], ["M9", 318.860, 176.260], ["M9", 318.860, 180.260], ["M9", 318.860, 184.260], ["M9", 310.860, 172.260], ["M9", 310.860, 176.260], ["M9", 310.860, 180.260], ["M9", 310.860, 184.260],
  ["M9", 318.860, 222.260], ["M9", 318.860, 226.260], ["M9", 318.860, 230.260], ["M9", 318.860, 234.260], ["M9", 310.860, 222.260], ["M9", 310.860, 226.260], ["M9", 310.860, 230.260], ["M9", 310.860, 234.260],
  ["M9", 366.860, 22.260], ["M9", 366.860, 26.260], ["M9", 366.860, 30.260], ["M9", 366.860, 34.260], ["M9", 358.860, 22.260], ["M9", 358.860, 26.260], ["M9", 358.860, 30.260], ["M9", 358.860, 34.260],
  ["M9", 366.860, 72.260], ["M9", 366.860, 76.260], ["M9", 366.860, 80.260], ["M9", 366.860, 84.260], ["M9", 358.860, 72.260], ["M9", 358.860, 76.260], ["M9", 358.860, 80.260], ["M9", 358.860, 84.260],
  ["M9", 366.860, 122.260], ["M9", 366.860, 126.260], ["M9", 366.860, 130.260], ["M9", 366.860, 134.260], ["M9", 358.860, 122.260], ["M9", 358.860, 126.260], ["M9", 358.860, 130.260], ["M9", 358.860, 134.260],
  ["M9", 366.860, 172.260], ["M9", 366.860, 176.260], ["M9", 366.860, 180.260], ["M9", 366.860, 184.260], ["M9", 358.860, 172.260], ["M9", 358.860, 176.260], ["M9", 358.860, 180.260], ["M9", 358.860, 184.260],
  ["M9", 366.860, 222.260], ["M9", 366.860, 226.260], ["M9", 366.860, 230.260], ["M9", 366.860, 234.260], ["M9", 358.860, 222.260], ["M9", 358.860, 226.260], ["M9", 358.860, 230.260], ["M9", 358.860, 234.260],
  ["M9", 414.860, 22.260], ["M9", 414.860, 26.260], ["M9", 414.860, 30.260], ["M9", 414.860, 34.260], ["M9", 406.860, 22.260], ["M9", 406.860, 26.260], ["M9", 406.860, 30.260], ["M9", 406.860, 34.260],
  ["M9", 414.860, 72.260], ["M9", 414.860, 76.260], ["M9", 414.860, 80.260], ["M9", 414.860, 84.260], ["M9", 406.860, 72.260], ["M9", 406.860, 76.260], ["M9", 406.860, 80.260], ["M9", 406.860, 84.260],
  ["M9", 414.860, 122.260], ["M9", 414.860, 126.260], ["M9", 414.860, 130.260], ["M9", 414.860, 134.260], ["M9", 406.860, 122.260], ["M9", 406.860, 126.260], ["M9", 406.860, 130.260], ["M9", 406.860, 134.260],
  ["M9", 414.860, 172.260], ["M9", 414.860, 176.260], ["M9", 414.860, 180.260], ["M9", 414.860, 184.260], ["M9", 406.860, 172.260], ["M9", 406.860, 176.260], ["M9", 406.860, 180.260], ["M9", 406.860, 184.260],
  ["M9", 414.860, 222.260], ["M9", 414.860, 226.260], ["M9", 414.860, 230.260], ["M9", 414.860, 234.260], ["M9", 406.860, 222.260], ["M9", 406.860, 226.260], ["M9", 406.860, 230.260], ["M9", 406.860, 234.260],
  ["M9", 462.860, 22.260], ["M9", 462.860, 26.260], ["M9", 462.860, 30.260], ["M9", 462.860, 34.260], ["M9", 454.860, 22.260], ["M9", 454.860, 26.260], ["M9", 454.860, 30.260], ["M9", 454.860, 34.260],
  ["M9", 462.860, 72.260], ["M9", 462.860, 76.260], ["M9", 462.860, 80.260], ["M9", 462.860, 84.260], ["M9", 454.860, 72.260], ["M9", 454.860, 76.260], ["M9", 454.860, 80.260], ["M9", 454.860, 84.260],
  ["M9", 462.860, 122.260], ["M9", 462.860, 126.260], ["M9", 462.860, 130.260], ["M9", 462.860, 134.260], ["M9", 454.860, 122.260], ["M9", 454.860, 126.260], ["M9", 454.860, 130.260], ["M9", 454.860, 134.260],
  ["M9", 462.860, 172.260], ["M9", 462.860, 176.260], ["M9", 462.860, 180.260], ["M9", 462.860, 184.260], ["M9", 454.860, 172.260], ["M9", 454.860, 176.260], ["M9", 454.860, 180.260], ["M9", 454.860, 184.260],
  ["M9", 462.860, 222.260], ["M9", 462.860, 226.260], ["M9", 462.860, 230.260], ["M9", 462.860, 234.260], ["M9", 454.860, 222.260], ["M9", 454.860, 226.260], ["M9", 454.860, 230.260], ["M9", 454.860, 234.260],
  ["M9", 518.860, 22.260], ["M9", 518.860, 26.260], ["M9", 518.860, 30.260], ["M9", 518.860, 34.260], ["M9", 510.860, 22.260], ["M9", 510.860, 26.260], ["M9", 510.860, 30.260], ["M9", 510.860, 34.260],
  ["M9", 518.860, 72.260], ["M9", 518.860, 76.260], ["M9", 518.860, 80.260], ["M9", 518.860, 84.260], ["M9", 510.860, 72.260], ["M9", 510.860, 76.260], ["M9", 510.860, 80.260], ["M9", 510.860, 84.260],
  ["M9", 518.860, 122.260], ["M9", 518.860, 126.260], ["M9", 518.860, 130.260], ["M9", 518.860, 134.260], ["M9", 510.860, 122.260], ["M9", 510.860, 126.260], ["M9", 510.860, 130.260], ["M9", 510.860, 134.260],
  ["M9", 518.860, 172.260], ["M9", 518.860, 176.260], ["M9", 518.860, 180.260], ["M9", 518.860, 184.260], ["M9", 510.860, 172.260], ["M9", 510.860, 176.260], ["M9", 510.860, 180.260], ["M9", 510.860, 184.260],
  ["M9", 518.860, 222.260], ["M9", 518.860, 226.260], ["M9", 518.860, 230.260], ["M9", 518.860, 234.260], ["M9", 510.860, 222.260], ["M9", 510.860, 226.260], ["M9", 510.860, 230.260], ["M9", 510.860, 234.260],
  ["M9", 566.860, 22.260], ["M9", 566.860, 26.260], ["M9", 566.860, 30.260], ["M9", 566.860, 34.260], ["M9", 558.860, 22.260], ["M9", 558.860, 26.260], ["M9", 558.860, 30.260], ["M9", 558.860, 34.260],
  ["M9", 566.860, 72.260], ["M9", 566.860, 76.260], ["M9", 566.860, 80.260], ["M9", 566.860, 84.260], ["M9", 558.860, 72.260], ["M9", 558.860, 76.260], ["M9", 558.860, 80.260], ["M9", 558.860, 84.260],
  ["M9", 566.860, 122.260], ["M9", 566.860, 126.260], ["M9", 566.860, 130.260], ["M9", 566.860, 134.260], ["M9", 558.860, 122.260], ["M9", 558.860, 126.260], ["M9", 558.860, 130.260], ["M9", 558.860, 134.260],
  ["M9", 566.860, 172.260], ["M9", 566.860, 176.260], ["M9", 566.860, 180.260], ["M9", 566.860, 184.260], ["M9", 558.860, 172.260], ["M9", 558.860, 176.260], ["M9", 558.860, 180.260], ["M9", 558.860, 184.260],
  ["M9", 566.860, 222.260], ["M9", 566.860, 226.260], ["M9", 566.860, 230.260], ["M9", 566.860, 234.260], ["M9", 558.860, 222.260], ["M9", 558.860, 226.260], ["M9", 558.860, 230.260], ["M9", 558.860, 234.260],
  ["M9", 614.860, 22.260], ["M9", 614.860, 26.260], ["M9", 614.860, 30.260], ["M9", 614.860, 34.260], ["M9", 606.860, 22.260], ["M9", 606.860, 26.260], ["M9", 606.860, 30.260], ["M9", 606.860, 34.260],
  ["M9", 614.860, 72.260], ["M9", 614.860, 76.260], ["M9", 614.860, 80.260], ["M9", 614.860, 84.260], ["M9", 606.860, 72.260], ["M9", 606.860, 76.260], ["M9", 606.860, 80.260], ["M9", 606.860, 84.260],
  ["M9", 614.860, 122.260], ["M9", 614.860, 126.260], ["M9", 614.860, 130.260], ["M9", 614.860, 134.260], ["M9", 606.860, 122.260], ["M9", 606.860, 126.260], ["M9", 606.860, 130.260], ["M9", 606.860, 134.260],
  ["M9", 614.860, 172.260], ["M9", 614.860, 176.260], ["M9", 614.860, 180.260], ["M9", 614.860, 184.260], ["M9", 606.860, 172.260], ["M9", 606.860, 176.260], ["M9", 606.860, 180.260], ["M9", 606.860, 184.260],
  ["M9", 614.860, 222.260], ["M9", 614.860, 226.260], ["M9", 614.860, 230.260], ["M9", 614.860, 234.260], ["M9", 606.860, 222.260], ["M9", 606.860, 226.260], ["M9", 606.860, 230.260], ["M9", 606.860, 234.260],
]
sources.VSS = [
  ["M9", 42.860, 97.260], ["M9", 42.860, 101.260], ["M9", 42.860, 105.260], ["M9", 42.860, 109.260], ["M9", 34.860, 97.260], ["M9", 34.860, 101.260], ["M9", 34.860, 105.260], ["M9", 34.860, 109.260],
  ["M9", 42.860, 147.260], ["M9", 42.860, 151.260], ["M9", 42.860, 155.260], ["M9", 42.860, 159.260], ["M9", 34.860, 147.260], ["M9", 34.860, 151.260], ["M9", 34.860, 155.260], ["M9", 34.860, 159.260],
  ["M9", 42.860, 197.260], ["M9", 42.860, 201.260], ["M9", 42.860, 205.260], ["M9", 42.860, 209.260], ["M9", 34.860, 197.260], ["M9", 34.860, 201.260], ["M9", 34.860, 205.260], ["M9", 34.860, 209.260],
  ["M9", 42.860, 247.260], ["M9", 42.860, 251.260], ["M9", 42.860, 255.260], ["M9", 42.860, 259.260], ["M9", 34.860, 247.260], ["M9", 34.860, 251.260], ["M9", 34.860, 255.260], ["M9", 34.860, 259.260],
  ["M9", 90.860, 47.260], ["M9", 90.860, 51.260], ["M9", 90.860, 55.260], ["M9", 90.860, 59.260], ["M9", 82.860, 47.260], ["M9", 82.860, 51.260], ["M9", 82.860, 55.260], ["M9", 82.860, 59.260],
  ["M9", 90.860, 97.260], ["M9", 90.860, 101.260], ["M9", 90.860, 105.260], ["M9", 90.860, 109.260], ["M9", 82.860, 97.260], ["M9", 82.860, 101.260], ["M9", 82.860, 105.260], ["M9", 82.860, 109.260],
  ["M9", 90.860, 147.260], ["M9", 90.860, 151.260], ["M9", 90.860, 155.260], ["M9", 90.860, 159.260], ["M9", 82.860, 147.260], ["M9", 82.860, 151.260], ["M9", 82.860, 155.260], ["M9", 82.860, 159.260],
  ["M9", 90.860, 197.260], ["M9", 90.860, 201.260], ["M9", 90.860, 205.260], ["M9", 90.860, 209.260], ["M9", 82.860, 197.260], ["M9", 82.860, 201.260], ["M9", 82.860, 205.260], ["M9", 82.860, 209.260],
  ["M9", 90.860, 247.260], ["M9", 90.860, 251.260], ["M9", 90.860, 255.260], ["M9", 90.860, 259.260], ["M9", 82.860, 247.260], ["M9", 82.860, 251.260], ["M9", 82.860, 255.260], ["M9", 82.860, 259.260],
  ["M9", 138.860, 47.260], ["M9", 138.860, 51.260], ["M9", 138.860, 55.260], ["M9", 138.860, 59.260], ["M9", 130.860, 47.260], ["M9", 130.860, 51.260], ["M9", 130.860, 55.260], ["M9", 130.860, 59.260],
  ["M9", 138.860, 97.260], ["M9", 138.860, 101.260], ["M9", 138.860, 105.260], ["M9", 138.860, 109.260], ["M9", 130.860, 97.260], ["M9", 130.860, 101.260], ["M9", 130.860, 105.260], ["M9", 130.860, 109.260],
  ["M9", 138.860, 147.260], ["M9", 138.860, 151.260], ["M9", 138.860, 155.260], ["M9", 138.860, 159.260], ["M9", 130.860, 147.260], ["M9", 130.860, 151.260], ["M9", 130.860, 155.260], ["M9", 130.860, 159.260],
  ["M9", 138.860, 197.260], ["M9", 138.860, 201.260], ["M9", 138.860, 205.260], ["M9", 138.860, 209.260], ["M9", 130.860, 197.260], ["M9", 130.860, 201.260], ["M9", 130.860, 205.260], ["M9", 130.860, 209.260],
  ["M9", 138.860, 247.260], ["M9", 138.860, 251.260], ["M9", 138.860, 255.260], ["M9", 138.860, 259.260], ["M9", 130.860, 247.260], ["M9", 130.860, 251.260], ["M9", 130.860, 255.260], ["M9", 130.860, 259.260],
  ["M9", 186.860, 47.260], ["M9", 186.860, 51.260], ["M9", 186.860, 55.260], ["M9", 186.860, 59.260], ["M9", 178.860, 47.260], ["M9", 178.860, 51.260], ["M9", 178.860, 55.260], ["M9", 178.860, 59.260],
  ["M9", 186.860, 97.260], ["M9", 186.860, 101.260], ["M9", 186.860, 105.260], ["M9", 186.860, 109.260], ["M9", 178.860, 97.260], ["M9", 178.860, 101.260], ["M9", 178.860, 105.260], ["M9", 178.860, 109.260],
  ["M9", 186.860, 147.260], ["M9", 186.860, 151.260], ["M9", 186.860, 155.260], ["M9", 186.860, 159.260], ["M9", 178.860, 147.260], ["M9", 178.860, 151.260], ["M9", 178.860, 155.260], ["M9", 178.860, 159.260],
  ["M9", 186.860, 197.260], ["M9", 186.860, 201.260], ["M9", 186.860, 205.260], ["M9", 186.860, 209.260], ["M9", 178.860, 197.260], ["M9", 178.860, 201.260], ["M9", 178.860, 205.260], ["M9", 178.860, 209.260],
  ["M9", 186.860, 247.260], ["M9", 186.860, 251.260], ["M9", 186.860, 255.260], ["M9", 186.860, 259.260], ["M9", 178.860, 247.260], ["M9", 178.860, 251.260], ["M9", 178.860, 255.260], ["M9", 178.860, 259.260],
  ["M9", 242.860, 47.260], ["M9", 242.860, 51.260], ["M9", 242.860, 55.260], ["M9", 242.860, 59.260], ["M9", 234.860, 47.260], ["M9", 234.860, 51.260], ["M9", 234.860, 55.260], ["M9", 234.860, 59.260],
  ["M9", 242.860, 97.260], ["M9", 242.860, 101.260], ["M9", 242.860, 105.260], ["M9", 242.860, 109.260], ["M9", 234.860, 97.260], ["M9", 234.860, 101.260], ["M9", 234.860, 105.260], ["M9", 234.860, 109.260],
  ["M9", 242.860, 147.260], ["M9", 242.860, 151.260], ["M9", 242.860, 155.260], ["M9", 242.860, 159.260], ["M9", 234.860, 147.260], ["M9", 234.860, 151.260], ["M9", 234.860, 155.260], ["M9", 234.860, 159.260],
  ["M9", 242.860, 197.260], ["M9", 242.860, 201.260], ["M9", 242.860, 205.260], ["M9", 242.860, 209.260], ["M9", 234.860, 197.260], ["M9", 234.860, 201.260], ["M9", 234.860, 205.260], ["M9", 234.860, 209.260],
  ["M9", 242.860, 247.260], ["M9", 242.860, 251.260], ["M9", 242.860, 255.260], ["M9", 242.860, 259.260], ["M9", 234.860, 247.260], ["M9", 234.860, 251.260], ["M9", 234.860, 255.260], ["M9", 234.860, 259.260],
  ["M9", 290.860, 47.260], ["M9", 290.860, 51.260], ["M9", 290.860, 55.260], ["M9", 290.860, 59.260], ["M9", 282.860, 47.260], ["M9", 282.860, 51.260], ["M9", 282.860, 55.260], ["M9", 282.860, 59.260],
  ["M9", 290.860, 97.260], ["M9", 290.860, 101.260], ["M9", 290.860, 105.260], ["M9", 290.860, 109.260], ["M9", 282.860, 97.260], ["M9", 282.860, 101.260], ["M9", 282.860, 105.260], ["M9", 282.860, 109.260],
  ["M9", 290.860, 147.260], ["M9", 290.860, 151.260], ["M9", 290.860, 155.260], ["M9", 290.860, 159.260], ["M9", 282.860, 147.260], ["M9", 282.860, 151.260], ["M9", 282.860, 155.260], ["M9", 282.860, 159.260],
  ["M9", 290.860, 197.260], ["M9", 290.860, 201.260], ["M9", 290.860, 205.260], ["M9", 290.860, 209.260], ["M9", 282.860, 197.260], ["M9", 282.860, 201.260], ["M9", 282.860, 205.260], ["M9", 282.860, 209.260],
  ["M9", 290.860, 247.260], ["M9", 290.860, 251.260], ["M9", 290.860, 255.260], ["M9", 290.860, 259.260], ["M9", 282.860, 247.260], ["M9", 282.860, 251.260], ["M9", 282.860, 255.260], ["M9", 282.860, 259.260],
  ["M9", 338.860, 47.260], ["M9", 338.860, 51.260], ["M9", 338.860, 55.260], ["M9", 338.860, 59.260], ["M9", 330.860, 47.260], ["M9", 330.860, 51.260], ["M9", 330.860, 55.260], ["M9", 330.860, 59.260],
  ["M9", 338.860, 97.260], ["M9", 338.860, 101.260], ["M9", 338.860, 105.260], ["M9", 338.860, 109.260], ["M9", 330.860, 97.260], ["M9", 330.860, 101.260], ["M9", 330.860, 105.260], ["M9", 330.860, 109.260],
  ["M9", 338.860, 147.260], ["M9", 338.860, 151.260], ["M9", 338.860, 155.260], ["M9", 338.860, 159.260], ["M9", 330.860, 147.260], ["M9", 330.860, 151.260], ["M9", 330.860, 155.260], ["M9", 330.860, 159.260],
  ["M9", 338.860, 197.260], ["M9", 338.860, 201.260], ["M9", 338.860, 205.260], ["M9", 338.860, 209.260], ["M9", 330.860, 197.260], ["M9", 330.860, 201.260], ["M9", 330.860, 205.260], ["M9", 330.860, 209.260],
  ["M9", 338.860, 247.260], ["M9", 338.860, 251.260], ["M9", 338.860, 255.260], ["M9", 338.860, 259.260], ["M9", 330.860, 247.260], ["M9", 330.860, 251.260], ["M9", 330.860, 255.260], ["M9", 330.860, 259.260],
  ["M9", 386.860, 47.260], ["M9", 386.860, 51.260], ["M9", 386.860, 55.260], ["M9", 386.860, 59.260], ["M9", 378.860, 47.260], ["M9", 378.860, 51.260], ["M9", 378.860, 55.260], ["M9", 378.860, 59.260],
  ["M9", 386.860, 97.260], ["M9", 386.860, 101.260], ["M9", 386.860, 105.260], ["M9", 386.860, 109.260], ["M9", 378.860, 97.260], ["M9", 378.860, 101.260], ["M9", 378.860, 105.260], ["M9", 378.860, 109.260],
  ["M9", 386.860, 147.260], ["M9", 386.860, 151.260], ["M9", 386.860, 155.260], ["M9", 386.860, 159.260], ["M9", 378.860, 147.260], ["M9", 378.860, 151.260], ["M9", 378.860, 155.260], ["M9", 378.860, 159.260],
  ["M9", 386.860, 197.260], ["M9", 386.860, 201.260], ["M9", 386.860, 205.260], ["M9", 386.860, 209.260], ["M9", 378.860, 197.260], ["M9", 378.860, 201.260], ["M9", 378.860, 205.260], ["M9", 378.860, 209.260],
  ["M9", 386.860, 247.260], ["M9", 386.860, 251.260], ["M9", 386.860, 255.260], ["M9", 386.860, 259.260], ["M9", 378.860, 247.260], ["M9", 378.860, 251.260], ["M9", 378.860, 255.260], ["M9", 378.860, 259.260],
  ["M9", 442.860, 47.260], ["M9", 442.860, 51.260], ["M9", 442.860, 55.260], ["M9", 442.860, 59.260], ["M9", 434.860, 47.260], ["M9", 434.860, 51.260], ["M9", 434.860, 55.260], ["M9", 434.860, 59.260],
  ["M9", 442.860, 97.260], ["M9", 442.860, 101.260], ["M9", 442.860, 105.260], ["M9", 442.860, 109.260], ["M9", 434.860, 97.260], ["M9", 434.860, 101.260], ["M9", 434.860, 105.260], ["M9", 434.860, 109.260],
  ["M9", 442.860, 147.260], ["M9", 442.860, 151.260], ["M9", 442.860, 155.260], ["M9", 442.860, 159.260], ["M9", 434.860, 147.260], ["M9", 434.860, 151.260], ["M9", 434.860, 155.260], ["M9", 434.860, 159.260],
  ["M9", 442.860, 197.260], ["M9", 442.860, 201.260], ["M9", 442.860, 205.260], ["M9", 442.860, 209.260], ["M9", 434.860, 197.260], ["M9", 434.860, 201.260], ["M9", 434.860, 205.260], ["M9", 434.860, 209.260],
  ["M9", 442.860, 247.260], ["M9", 442.860, 251.260], ["M9", 442.860, 255.260], ["M9", 442.860, 259.260], ["M9", 434.860, 247.260], ["M9", 434.860, 251.260], ["M9", 434.860, 255.260], ["M9", 434.860, 259.260],
  ["M9", 490.860, 47.260], ["M9", 490.860, 51.260], ["M9", 490.860, 55.260], ["M9", 490.860, 59.260], ["M9", 482.860, 47.260], ["M9", 482.860, 51.260], ["M9", 482.860, 55.260], ["M9", 482.860, 59.260],
  ["M9", 490.860, 97.260], ["M9", 490.860, 101.260], ["M9", 490.860, 105.260], ["M9", 490.860, 109.260], ["M9", 482.860, 97.260], ["M9", 482.860, 101.260], ["M9", 482.860, 105.260], ["M9", 482.860, 109.260],
  ["M9", 490.860, 147.260], ["M9", 490.860, 151.260], ["M9", 490.860, 155.260], ["M9", 490.860, 159.260], ["M9", 482.860, 147.260], ["M9", 482.860, 151.260], ["M9", 482.860, 155.260], ["M9", 482.860, 159.260],
  ["M9", 490.860, 197.260], ["M9", 490.860, 201.260], ["M9", 490.860, 205.260], ["M9", 490.860, 209.260], ["M9", 482.860, 197.260], ["M9", 482.860, 201.260], ["M9", 482.860, 205.260], ["M9", 482.860, 209.260],
  ["M9", 490.860, 247.260], ["M9", 490.860, 251.260], ["M9", 490.860, 255.260], ["M9", 490.860, 259.260], ["M9", 482.860, 247.260], ["M9", 482.860, 251.260], ["M9", 482.860, 255.260], ["M9", 482.860, 259.260],
  ["M9", 538.860, 47.260], ["M9", 538.860, 51.260], ["M9", 538.860, 55.260], ["M9", 538.860, 59.260], ["M9", 530.860, 47.260], ["M9", 530.860, 51.260], ["M9", 530.860, 55.260], ["M9", 530.860, 59.260],
  ["M9", 538.860, 97.260], ["M9", 538.860, 101.260], ["M9", 538.860, 105.260], ["M9", 538.860, 109.260], ["M9", 530.860, 97.260], ["M9", 530.860, 101.260], ["M9", 530.860, 105.260], ["M9", 530.860, 109.260],
  ["M9", 538.860, 147.260], ["M9", 538.860, 151.260], ["M9", 538.860, 155.260], ["M9", 538.860, 159.260], ["M9", 530.860, 147.260], ["M9", 530.860, 151.260], ["M9", 530.860, 155.260], ["M9", 530.860, 159.260],
  ["M9", 538.860, 197.260], ["M9", 538.860, 201.260], ["M9", 538.860, 205.260], ["M9", 538.860, 209.260], ["M9", 530.860, 197.260], ["M9", 530.860, 201.260], ["M9", 530.860, 205.260], ["M9", 530.860, 209.260],
  ["M9", 538.860, 247.260], ["M9", 538.860, 251.260], ["M9", 538.860, 255.260], ["M9", 538.860, 259.260], ["M9", 530.860, 247.260], ["M9", 530.860, 251.260], ["M9", 530.860, 255.260], ["M9", 530.860, 259.260],
  ["M9", 586.860, 47.260], ["M9", 586.860, 51.260], ["M9", 586.860, 55.260], ["M9", 586.860, 59.260], ["M9", 578.860, 47.260], ["M9", 578.860, 51.260], ["M9", 578.860, 55.260], ["M9", 578.860, 59.260],
  ["M9", 586.860, 97.260], ["M9", 586.860, 101.260], ["M9", 586.860, 105.260], ["M9", 586.860, 109.260], ["M9", 578.860, 97.260], ["M9", 578.860, 101.260], ["M9", 578.860, 105.260], ["M9", 578.860, 109.260],
  ["M9", 586.860, 147.260], ["M9", 586.860, 151.260], ["M9", 586.860, 155.260], ["M9", 586.860, 159.260], ["M9", 578.860, 147.260], ["M9", 578.860, 151.260], ["M9", 578.860, 155.260], ["M9", 578.860, 159.260],
  ["M9", 586.860, 197.260], ["M9", 586.860, 201.260], ["M9", 586.860, 205.260], ["M9", 586.860, 209.260], ["M9", 578.860, 197.260], ["M9", 578.860, 201.260], ["M9", 578.860, 205.260], ["M9", 578.860, 209.260],
  ["M9", 586.860, 247.260], ["M9", 586.860, 251.260], ["M9", 586.860, 255.260], ["M9", 586.860, 259.260], ["M9", 578.860, 247.260], ["M9", 578.860, 251.260], ["M9", 578.860, 255.260], ["M9", 578.860, 259.260],
  ["M9", 642.860, 47.260], ["M9", 642.860, 51.260], ["M9", 642.860, 55.260], ["M9", 642.860, 59.260], ["M9", 634.860, 47.260], ["M9", 634.860, 51.260], ["M9", 634.860, 55.260], ["M9", 634.860, 59.260],
  ["M9", 642.860, 97.260], ["M9", 642.860, 101.260], ["M9", 642.860, 105.260], ["M9", 642.860, 109.260], ["M9", 634.860, 97.260], ["M9", 634.860, 101.260], ["M9", 634.860, 105.260], ["M9", 634.860, 109.260],
  ["M9", 642.860, 147.260], ["M9", 642.860, 151.260], ["M9", 642.860, 155.260], ["M9", 642.860, 159.260], ["M9", 634.860, 147.260], ["M9", 634.860, 151.260], ["M9", 634.860, 155.260], ["M9", 634.860, 159.260],
  ["M9", 642.860, 197.260], ["M9", 642.860, 201.260], ["M9", 642.860, 205.260], ["M9", 642.860, 209.260], ["M9", 634.860, 197.260], ["M9", 634.860, 201.260], ["M9", 634.860, 205.260], ["M9", 634.860, 209.260],
  ["M9", 642.860, 247.260], ["M9", 642.860, 251.260], ["M9", 642.860, 255.260], ["M9", 642.860, 259.260], ["M9", 634.860, 247.260], ["M9", 634.860, 251.260], ["M9", 634.860, 255.260], ["M9", 634.860, 259.260],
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
from = ["pll_cfg_en"]
to = ["u_clock_root.axi_phase"]
modes = ["func"]
reason = "EN low clears the register clock divider, whose value the gate's latch passes at the PLL's first edge; EN rises before that edge, and the divider's synchronous clear on the unlocked lock synchronizer then holds it at 0 until the lock, so its release changes nothing (bench run aclk_lock)"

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
