source $::env(FLOW_DIR)/mlse_top_settings.tcl
