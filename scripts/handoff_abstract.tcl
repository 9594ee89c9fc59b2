read_db $::env(HANDOFF_LAYOUT)/6_final.odb

# Every layer that the block uses is closed over the whole die, so the chip routes to the
# pins and runs its supply straps on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/channelizer.lef
