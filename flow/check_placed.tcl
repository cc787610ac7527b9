source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(IN)
check_constraints $::env(SDC)
check_macros
check_supplies
check_endpoints
