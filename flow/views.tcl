source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)

# TIMING VIEW
# The view is written from the SDC without its driving cells, which the model would otherwise
# count into every arc.
set ::timing_view 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name mlse_tile_$::env(CORNER) $::env(OUT)
