source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# FILL OUT
remove_fillers

# LAYOUT CELLS HELD
# Every cell of the routed layout is locked, so that legalization moves new cells only.
set held 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr held
    }
}
puts "cells held: $held"

# NETLIST EDITS
global_route -start_incremental
source $::env(EDITS)
set added 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
puts "cells added: $added"

# PLACES
detailed_placement
check_placement -verbose

# The nets whose pins changed are routed anew.
set rerouted 0
set names [open $::env(NETS) r]
foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $names
puts "nets to route: $rerouted"
global_route -end_incremental

write_db $::env(OUT)
