source $::env(FLOW_DIR)/mlse_tile_settings.tcl
