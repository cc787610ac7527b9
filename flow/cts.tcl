source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at both, so the fast libraries are loaded beside
# the slow ones. The memories have a typical view only, which serves both corners.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
foreach hook $::env(PNR_HOOKS) {
    source $hook
}

# The platform prices clock wires at the average of all layers; the tree is routed on M4 and M5,
# whose resistance is less than half of that.
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every data input that switches meets a buffer first, also where it feeds logic ahead of its
# first register.
buffer_ports -inputs
detailed_placement

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
report_cts
set_propagated_clock [all_clocks]

# A trial tree for the stitch stage ends here, with each scan flop's branch written out.
if {[info exists ::env(BRANCHES)]} {
    source $::env(FLOW_DIR)/clock_branches.tcl
    exit
}

# CLOCK ROUTING RULE
# Every net above the leaf level gets the spaced rule, the tree builder's root nets included. A
# leaf net, which reaches a register's or a clock gate's clock pin, keeps the rule it has.
create_ndr -name clock_spaced -spacing $clock_spacing
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_spaced -net [$net getName]
        incr ruled
    }
}
puts "clock nets with the spaced rule: $ruled"

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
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
report_design_area

foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
