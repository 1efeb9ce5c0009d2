# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5 and M6 over the whole tile, SRAMs included.
# The M6 straps are the tile's supply pins, which the top joins from M7.
# The straps stand 2.7 um apart: at 5.4 um the routed tile dropped 1.53% on VDD and 1.55% on VSS
# (limit 1%), worst at PE 0's weight SRAM, whose eight M4 supply pins met only three M5 straps and one
# M6 strap of each net. M5 and M6 carried 4% and 8% of the signal wire, so there is room for them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# Each SRAM's VDD and VSS pins run across it on M4; the M5 straps above are joined to every one.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}
add_pdn_connect -grid srams -layers {M4 M5}
