source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PLACED TIMING
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATH GROUPS
if {[info exists ::env(GROUPS)]} {
    set path_groups_file $::env(GROUPS)
    source $::env(FLOW_DIR)/path_groups.tcl
}
