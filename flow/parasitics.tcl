source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
read_db $::env(IN)

# ESTIMATED PARASITICS
# Until the layout is routed, each level's wires are estimated from the placement and written as
# SPEF, so that the flat timing reads the same kind of file before and after routing.
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement -spef_file $::env(OUT)
