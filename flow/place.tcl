source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(IN)
check_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

# PLANNED TREES
if {[info exists planned_tree_layers]} {
    source $::env(FLOW_DIR)/planned_trees.tcl
}

# GLOBAL PLACEMENT
set place_options {}
if {[info exists place_repair_overflow]} {
    lappend place_options -keep_resize_below_overflow $place_repair_overflow
}
global_placement -timing_driven -density $place_density {*}$place_options

# SCAN ENABLE TREE
if {[info exists scan_enable_square]} {
    source $::env(FLOW_DIR)/scan_enable_tree.tcl
}

# DESIGN REPAIR
# scan_en is held by case analysis in both modes, so its net is buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_endpoints

write_db $::env(OUT)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT)].v
