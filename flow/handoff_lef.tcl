# abstract lef of the block for the chip's floorplan and router
read_db $::env(BLOCK_ODB)

# Every layer that the block uses, up to M7, is blocked over the whole die, so the top routes over it on
# M8 and M9 only and joins the supplies on the M7 straps, which are the block's pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
