source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/procs.tcl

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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE_CELLS)
foreach hook $::env(PNR_HOOKS) {
    source $hook
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUT)]_before.spef
read_spef [file rootname $::env(OUT)]_before.spef

# EXCLUDED CELLS
# Only data-path cells may change. The clock network, the lockup latches, the synchronizers, the
# port registers, the planned repeaters and, where the level keeps them, the buffers between an
# input port and its register keep their masters, since each sets a balance or a margin that the
# recovery's setup guard does not see.
set block [ord::get_db_block]

proc through_buffers {iterm direction} {
    set seen 0
    while {$seen < 32} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {![regexp {^(BUF|HB)} [$master getName]]} {
                continue
            }
            if {$direction eq "in" && [$other isOutputSignal]} {
                set next [[$other getInst] findITerm A]
            } elseif {$direction eq "out" && [$other isInputSignal]} {
                set next [[$other getInst] findITerm Y]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
        incr seen
    }
    return ""
}

set excluded {}
set classes [dict create clock 0 lockup 0 synchronizer 0 port_register 0 input_chain 0 planned 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    set class ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set class clock
        }
    }
    if {$class eq "" && ([string match ICG* $master_name] || [string match clock_delay* $name] ||
            [string match memory_clock* $name])} {
        set class clock
    } elseif {$class eq "" && ([string match DLL* $master_name] || [string match DHL* $master_name])} {
        set class lockup
    } elseif {$class eq "" && [regexp {stage[12]_q} $name]} {
        set class synchronizer
    } elseif {$class eq "" && [string match $planned_repeater_pattern $name]} {
        set class planned
    } elseif {$class eq "" && [info exists keep_input_chains] && [regexp {^(BUF|HB)} $master_name] &&
            [through_buffers [$inst findITerm A] in] ne ""} {
        # The buffers between an input port and its register hold the input's hold margin, which
        # the clock nets' couplings take most of (flow/route.tcl, INPUT HOLD).
        set class input_chain
    } elseif {$class eq "" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        }
        if {[through_buffers [$inst findITerm D] in] ne "" || [through_buffers $output out] ne ""} {
            set class port_register
        }
    }
    if {$class ne ""} {
        lappend excluded $name
        dict incr classes $class
    }
}
foreach name $excluded {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
puts "excluded from recovery: [llength $excluded] cells, [join [lmap {class count} $classes {expr {"$count $class"}}] {, }]"

# POWER RECOVERY
# Each data-path cell whose paths have slack to spare takes the next smaller drive of its own
# function and threshold, the cells with the most slack first. A change stands only while the
# worst path through the cell keeps the guard at the slow corner and hold at the fast corner
# through the cell and its drivers stays positive.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set dont_use_patterns $::env(DONT_USE_CELLS)
proc smaller_master {name} {
    global dont_use_patterns
    if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> base drive fast suffix]} {
        return ""
    }
    for {set smaller [expr {$drive - 1}]} {$smaller >= 1} {incr smaller -1} {
        foreach candidate [list ${base}x${smaller}_$suffix ${base}x${smaller}f_$suffix] {
            if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
                continue
            }
            set barred 0
            foreach pattern $dont_use_patterns {
                if {[string match $pattern $candidate]} {
                    set barred 1
                }
            }
            if {!$barred} {
                return $candidate
            }
        }
    }
    return ""
}

proc pin_of {inst iterm} {
    get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
}

proc through_slack {inst kind} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [pin_of $inst $iterm] $kind]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc drivers_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [lsearch -exact $excluded [$inst getName]] >= 0 ||
            [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    if {[smaller_master [$master getName]] eq ""} {
        continue
    }
    set slack [through_slack $inst slack_max]
    if {$slack > $recovery_guard + 10} {
        lappend candidates [list $slack $inst]
    }
}
puts "recovery candidates: [llength $candidates]"
set tried 0
foreach item [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $item 1]
    set old [[$inst getMaster] getName]
    set new [smaller_master $old]
    set hold_before [through_slack $inst slack_min]
    foreach driver [drivers_of $inst] {
        set hold_before [expr {min($hold_before, [through_slack $driver slack_min])}]
    }
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    replace_cell $cell $new
    incr tried
    set hold_after [through_slack $inst slack_min]
    foreach driver [drivers_of $inst] {
        set hold_after [expr {min($hold_after, [through_slack $driver slack_min])}]
    }
    if {[through_slack $inst slack_max] < $recovery_guard || ($hold_after < $hold_before && $hold_after < $hold_margin)} {
        replace_cell $cell $old
    }
}
puts "recovery: $tried cells tried"

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# ELECTRICAL LIMITS
# A change whose cell or driven net now breaks a slew, capacitance or fanout limit is taken back.
for {set round 0} {$round < 5} {incr round} {
    with_output_to_variable violations { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set changed [changed_cells $before]
    set changed_names [lmap inst $changed {$inst getName}]
    set undone 0
    foreach inst $changed {
        set name [$inst getName]
        set hit 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach load [concat [list $iterm] [$net getITerms]] {
                set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
                if {[string first [string map {\\ {}} $pin_name] [string map {\\ {}} $violations]] >= 0} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [dict get $before $name]
            incr undone
        }
    }
    puts "electrical round $round: [llength $changed] changed, $undone taken back"
    if {!$undone} {
        break
    }
}

# CHANGES
set changed [changed_cells $before]
foreach inst $changed {
    if {[lsearch -exact $excluded [$inst getName]] >= 0} {
        error "excluded cell [$inst getName] was changed"
    }
}
puts "recovery: [llength $changed] cells changed"

# ROUTING
# A cell of another size moves its pins, so the nets of every changed cell are routed again. The
# new wires can cost a path through a changed cell its guard, and such cells are then taken back
# and their nets routed once more.
proc route_again {cells} {
    global min_routing_layer max_routing_layer platform
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    set rerouted 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "$violations router violations"
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file rootname $::env(OUT)]_after.spef
    read_spef [file rootname $::env(OUT)]_after.spef
    puts "nets routed again: $rerouted, router violations: none"
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

route_again $changed
set undone {}
foreach inst $changed {
    if {[output_slack $inst] < $recovery_guard} {
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [dict get $before [$inst getName]]
        lappend undone $inst
    }
}
puts "under the guard after routing: [llength $undone] changes taken back"
if {[llength $undone]} {
    route_again $undone
}
set changed [changed_cells $before]
set list [open [file rootname $::env(OUT)]_changes.tsv w]
puts $list "instance\tbefore\tafter"
foreach inst $changed {
    puts $list "[$inst getName]\t[dict get $before [$inst getName]]\t[[$inst getMaster] getName]"
}
close $list
puts "recovery kept: [llength $changed] cells changed"

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

foreach hook $::env(PNR_CLOSE_HOOKS) {
    source $hook
}
write_db $::env(OUT)
