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
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
foreach hook $::env(PNR_HOOKS) {
    source $hook
}
set block [ord::get_db_block]

proc report_slack {title} {
    puts $title
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner {slow fast} {
        puts "corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 -fields {fanout cap slew}
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
}

# DETAILED ROUTE OF THE CHANGED NETS
# Wires of the other nets stay, and the router completes only the nets without one.
detailed_route -output_drc [file rootname $::env(OUT)]_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
if {$violations} {
    error "$violations router violations"
}
puts "router violations: none"

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $name
    read_spef $name
}
set spef [file rootname $::env(OUT)].spef
set eco_setup_margin 40
extract_and_read $spef
report_slack "timing after the route"

# REPAIR OF THE TOUCHED PATHS
# Only the new cells and the drivers of nets whose pins changed may be sized, and only new nets and
# nets whose pins changed may be buffered; the rest of the layout is held as it is. Layout cells stay
# locked, so new cells take free sites.
set touched {}
set names [open $::env(NETS) r]
foreach name [split [string trim [read $names]] "\n"] {
    dict set touched $name 1
}
close $names
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        continue
    }
    set drives_touched 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $touched [$net getName]]} {
            set drives_touched 1
        }
    }
    if {!$drives_touched} {
        lappend fixed [$inst getName]
    }
}
set fixed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $touched $name] && ![string match eco_freeze_* $name] && ![$net isSpecial]} {
        lappend fixed_nets $name
    }
}
set_dont_touch [get_cells $fixed]
set_dont_touch [get_nets $fixed_nets]
puts "layout cells held as they are: [llength $fixed], nets: [llength $fixed_nets]"

# Each round repairs on the extracted wires, places the new cells, routes and extracts again. Hold
# is repaired to zero: the slacks are on extracted wires already.
for {set round 1} {$round <= 3} {incr round} {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin 0
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(OUT)]_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "$violations router violations after repair round $round"
    }
    extract_and_read $spef
    report_slack "timing after repair round $round"
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
}
unset_dont_touch [get_cells $fixed]
unset_dont_touch [get_nets $fixed_nets]

set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations"
}

# Cells go back to PLACED, as in the 1.1 database.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
