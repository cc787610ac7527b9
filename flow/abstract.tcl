source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)

# ABSTRACT
# Every layer of the tile is closed to the top, which crosses it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
