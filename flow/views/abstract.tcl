read_db $::env(VIEWS_ODB)

# Every layer that carries block metal is obstructed whole, so the top level
# routes over the block on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/gju.lef
