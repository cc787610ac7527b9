source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(IN)

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
set wiring_faults [check_wiring]
if {$wiring_faults} {
    error "$wiring_faults wiring faults"
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
set out [file rootname $::env(OUT)]
write_db $out.odb
write_def $out.def
write_verilog $out.v

# FINAL TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
