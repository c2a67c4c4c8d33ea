read_db $::env(IN_DB)

# Every layer that the tile uses is blocked whole, so the top routes over the
# tile only on M7 and above.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
