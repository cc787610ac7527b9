source $::env(FLOW_DIR)/mlse_tile_settings.tcl

# FLOORPLAN
# Release 1.3's core, fixed: one more site column would take the die past its 7,800 um2.
set core_sites 1591
set core_rows 320
