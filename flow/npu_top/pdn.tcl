# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
# M7 pairs every 5.4 um. Each tile draws its 51 mW through the M6 to M7 cuts over its own M6 straps; at a
# 10.8 um pitch the drop at the tiles' supply pins was 2.025% of VDD against the 2.0% limit (run
# route-top-sixth), and the same routed database with the grid drawn again at 5.4 um read 1.73% for VDD
# and 1.37% for VSS in sign-off's ir check (run ir-top-m7).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells npu_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# PLL
# VDDPLL comes down from its own M9 bumps over the body. Every core strap stops at the keep-out, so
# the PLL's ground reaches core VSS through the VSS ring and its own M8 straps, which pdn_keepout.tcl
# joins to the core straps beside the keep-out.
define_pdn_grid -name pll -macro -cells npu_pll -voltage_domains CORE -halo {10 10 10 10} -grid_over_boundary
add_pdn_ring -grid pll -layers {M7 M8} -widths {0.544 2.0} -spacings 1.0 -core_offsets 4.0 -nets VSS
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 1.5 -nets {VDDPLL VSS} -extend_to_core_ring
add_pdn_stripe -grid pll -layer M8 -width 1.6 -pitch 10.0 -offset 1.5 -nets VDDPLL
add_pdn_stripe -grid pll -layer M8 -width 1.6 -pitch 10.0 -offset 6.5 -nets VSS -extend_to_core_ring
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.5 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
