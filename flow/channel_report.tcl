source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
read_db $::env(IN)
set channel_report_file $::env(OUT)
source $::env(FLOW_DIR)/channel_usage.tcl
