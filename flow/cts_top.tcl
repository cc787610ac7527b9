source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/procs.tcl

# CORNERS
# The memories have a typical view only, which serves both corners. The tile's views are those
# of the routed tile, whose clock tree delay the tree builder counts at the tile's clock pin.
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
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every data input that switches meets a buffer first, also where it feeds logic ahead of its
# first register.
buffer_ports -inputs
detailed_placement

# An input whose only load is its buffer keeps it so. Repairs may otherwise hang logic straight on
# the port's net. Hold buffers then go behind the port's buffer.
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match {BUF*} [get_property [get_cells -of_objects $loads] ref_name]]} {
        set_dont_touch $net
    }
}

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, far ahead of the
# registers. Their clock pins are taken off before the tree and hung on it afterwards.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend memory_pins $iterm
        $iterm disconnect
    }
}

if {[info exists symbol_capture_lead]} {
    set capture_step detach
    source $::env(FLOW_DIR)/capture_branch.tcl
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
report_cts
set_propagated_clock [all_clocks]

if {[info exists symbol_capture_lead]} {
    set capture_step build
    source $::env(FLOW_DIR)/capture_branch.tcl
}

# A trial tree for the stitch stage ends here, with each scan flop's branch written out.
if {[info exists ::env(BRANCHES)]} {
    source $::env(FLOW_DIR)/clock_branches.tcl
    exit
}

estimate_parasitics -placement

# Mean arrival of the register clock pins of one clock, at the slow corner.
proc mean_register_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq $clock} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_mean [mean_register_arrival clk]
puts [format "registers of clk: mean arrival %.1f ps at the slow corner" $register_mean]

# MEMORY BRANCHES
# Each memory gets a buffer of its own beside its clock pin, fed from the tree net that reaches
# it early enough: the lead over the registers' mean arrival covers the memories' input hold.
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
        lappend taps [list [[$inst findITerm Y] getNet] [$inst getLocation] [get_property $pin arrival_max_rise]]
    }
}

# The tree net nearest to x y whose arrival lies in the 40 ps before latest.
proc nearest_tap {taps x y latest} {
    set best NULL
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net location arrival
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$arrival <= $latest && $arrival > $latest - 40 && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no tree net reaches the memories by [format %.1f $latest] ps"
    }
    return $best
}

# A first tap allows 25 ps for the memory's buffer and wire. The second corrects it by what the
# branch then takes.
set dbu [$block getDbUnitsPerMicron]
set memory_buffers {}
foreach iterm $memory_pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    $iterm connect [nearest_tap $taps $x $y [expr {$register_mean - $memory_clock_lead - 25.0}]]
    lappend memory_buffers [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name memory_clock -net_name memory_clock]
}
detailed_placement
estimate_parasitics -placement
foreach iterm $memory_pins buffer $memory_buffers {
    set name [[$iterm getInst] getName]
    set input [$buffer findITerm A]
    set branch [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    lassign [$iterm getAvgXY] found x y
    set new_tap [nearest_tap $taps $x $y [expr {$register_mean - $memory_clock_lead - $branch}]]
    $input disconnect
    $input connect $new_tap
}
estimate_parasitics -placement
foreach iterm $memory_pins {
    set name [[$iterm getInst] getName]
    puts [format "%-34s clock %.1f ps, %.1f ps ahead" $name [get_property [get_pins $name/clk] arrival_max_rise] \
        [expr {$register_mean - [get_property [get_pins $name/clk] arrival_max_rise]}]]
}

# REGISTER PORT CLOCK
# In shift both clock pins carry the tester's one clock, and paths between the two clocks are
# timed. The register port's small tree is delayed at its root to the core tree's mean arrival.
set port_net [[$block findBTerm reg_clk] getNet]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set delay_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2.0}]]
for {set count 0} {$count < 60} {incr count} {
    if {$register_mean - [mean_register_arrival reg_clk] < $clock_delay_step} {
        break
    }
    insert_buffer -buffer_cell $clock_delay_buffer -net [$port_net getName] -location $delay_location \
        -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "registers of reg_clk: %d delay buffers at the root, mean arrival %.1f ps" $count [mean_register_arrival reg_clk]]

foreach inst [instances_of mlse_tile] {
    set name [$inst getName]
    puts [format "%-34s clock %.1f ps at its pin" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}

# CLOCK ROUTING RULE
# Every clock net gets the spaced rule, leaf nets included, except the nets into a clock gate's
# clock pin. With the spaced rule on those nets the router left a loop on M1 at the gate's pin,
# which check_wiring rejects, so they keep whatever rule the tree builder gave them.
create_ndr -name clock_spaced -spacing $clock_spacing
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set into_gate 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            set driven [$output getNet]
            if {[$output isOutputSignal] && $driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
                set into_gate 1
                break
            }
        }
    }
    if {!$into_gate} {
        assign_ndr -ndr clock_spaced -net [$net getName]
        incr ruled
    }
}
puts "clock nets with the spaced rule: $ruled"

# The symbol capture branch takes a wider rule on every layer, its leaf nets on M2 and M3 included.
if {[info exists symbol_clock_spacing]} {
    create_ndr -name symbol_clock_spaced -spacing $symbol_clock_spacing
    set ruled 0
    foreach net [$block getNets] {
        if {[string match symbol_clock* [$net getName]]} {
            assign_ndr -ndr symbol_clock_spaced -net [$net getName]
            incr ruled
        }
    }
    puts "symbol capture clock nets with the wider rule: $ruled"
}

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
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_design_area

foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
