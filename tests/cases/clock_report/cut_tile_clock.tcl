# Writes a copy of the routed top in which tile r0c0's clock pin is left open.
read_db $::env(CLOCK_GOOD_ODB)
set tile [[ord::get_db_block] findInst u_tile_r0c0]
[$tile findITerm clk] disconnect
write_db $::env(CLOCK_BAD_ODB)
