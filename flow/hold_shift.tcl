source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl

# SHIFT HOLD
# In shift both clocks are the tester's one clock, and paths between them and from the register
# port's reset have hold checks that the functional constraints waive. They are repaired in a
# session of their own, with the shift constraints alone.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(IN)
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
foreach hook $::env(PNR_HOOKS) {
    source $hook
}

estimate_parasitics -placement
report_worst_slack -min -digits 1
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $shift_hold_margin

# Pads the hold of paths that the flow's estimate reads too well, one buffer before each failing
# D pin or tile scan input a round. Every endpoint under the margin is seen in each round, since a round that saw only
# the worst few, none of them a D pin, would stop with D pins still under it.
proc pad_hold {label margin args} {
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -placement
        set paths [find_timing_paths {*}$args -path_delay min -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1]
        set padded 0
        set other 0
        foreach path $paths {
            set pin [get_property $path endpoint]
            if {[string match */D [get_full_name $pin]] || [string match u_tile*/scan_in* [get_full_name $pin]]} {
                insert_buffer -buffer_cell $::reset_hold_buffer -load_pins $pin -buffer_name ${label}_hold -net_name ${label}_hold
                incr padded
            } else {
                incr other
            }
        }
        puts "$label hold, round $round: [llength $paths] endpoints under $margin ps, $padded D pins padded, $other others left"
        if {!$padded} {
            break
        }
    }
    if {$round == 20} {
        error "$label hold: D pins still under $margin ps after 20 rounds"
    }
}

# The reset inputs have no hold check in func, and in shift the flow's estimate of their hold at
# the synchronizers' first stage read 40 ps better than extraction.
pad_hold reset $reset_hold_margin -from [get_ports $reset_ports]

# The scan inputs run into the tiles' chains. The flow's estimate read their hold at the tiles'
# pins 25 ps better than sign-off, and flat, under the classic crosstalk bound, the first hop inside
# a lower tile missed by 1.5 ps.
if {[info exists scan_input_hold_margin]} {
    pad_hold scan_input $scan_input_hold_margin -from [get_ports scan_in*]
}

# Paths between the two clocks are timed only in shift. The register port's delay chain is sized
# on the clock wires' estimate, and routing took about 60 ps at SS off the core tree's arrival at
# the port's logic (37 ps at FF) and nothing off the chain, whose delay is its cells'. Paths from
# clk to reg_clk lose that much hold when routed, so they keep a wider margin than the other way,
# which routing only helps.
pad_hold core_to_port $core_to_port_hold_margin -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
pad_hold port_to_core $crossing_hold_margin -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# The later stages time func alone, where these paths have no hold check, and would take the
# buffers out again.
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set_dont_touch [get_cells $added]
puts "shift hold: [llength $added] buffers kept from later repair"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}

foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
