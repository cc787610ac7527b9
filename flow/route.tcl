source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl

# CORNERS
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

# SYMBOL INPUT RULE
# The nets from the symbol input pins through their buffer chains to the capture registers are
# routed at wider spacing, so that their neighbours take less of the input window.
if {[info exists symbol_input_spacing]} {
    create_ndr -name symbol_input_spaced -spacing $symbol_input_spacing
    proc rule_symbol_inputs {ports} {
        set ruled 0
        set block [ord::get_db_block]
        foreach bterm [$block getBTerms] {
            set matched 0
            foreach pattern $ports {
                if {[string match $pattern [$bterm getName]]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            set net [$bterm getNet]
            while {$net ne "NULL"} {
                assign_ndr -ndr symbol_input_spaced -net [$net getName]
                incr ruled
                set next NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set next [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
                set net $next
            }
        }
        return $ruled
    }
    puts "symbol input nets with the wider rule: [rule_symbol_inputs $symbol_input_ports]"
}

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file rootname $::env(OUT)]_congestion.rpt -verbose
if {[info exists channel_block]} {
    set channel_report_file [file rootname $::env(OUT)]_channels.rpt
    source $::env(FLOW_DIR)/channel_usage.tcl
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# INPUT HOLD
# The input registers' capture tree takes the clock nets' couplings: under the classic bound
# (couplings doubled on late edges, dropped on early ones) the symbol inputs lose about 17 ps more
# hold than extraction shows. Paths from the inputs keep a wider margin, one buffer before each
# D pin under it a round.
if {[info exists input_hold_margin]} {
    for {set round 0} {$round < 10} {incr round} {
        estimate_parasitics -global_routing
        set padded 0
        foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $input_hold_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[string match */D [get_full_name $pin]]} {
                insert_buffer -buffer_cell $input_hold_buffer -load_pins $pin -buffer_name input_hold -net_name input_hold
                incr padded
            }
        }
        puts "input hold, round $round: $padded D pins padded under $input_hold_margin ps"
        if {!$padded} {
            break
        }
    }
    if {$round == 10} {
        error "input hold: D pins still under $input_hold_margin ps after 10 rounds"
    }
}
if {[info exists symbol_input_spacing]} {
    puts "symbol input nets with the wider rule, after repair: [rule_symbol_inputs $symbol_input_ports]"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set path_groups_file [file rootname $::env(OUT)]_groups.rpt
source $::env(FLOW_DIR)/path_groups.tcl

# DETAILED ROUTE
detailed_route -output_drc [file rootname $::env(OUT)]_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
if {$violations} {
    error "$violations router violations"
}
puts "router violations: none"

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the check must stay empty
# and there is nothing to repair with.
set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations"
}
puts "antennas: none"

foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
