source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)

# TIMING VIEW
# One corner a session, from the constraints without driving cells and with the tree built, on
# the extracted wires of the routed block.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_clock_latency -digits 1
write_timing_model -library_name mlse_tile_$::env(CORNER) $::env(OUT)
