source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/mlse_top$::env(GRADE_SUFFIX)_settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
proc figure {name value {note ""}} {
    puts $::out [join [list $::env(MODE) $::env(CORNER) $name $value $note] \t]
    puts [format "%-36s %12s  %s" $name $value $note]
}
proc ps {value} {
    format %.1f $value
}
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_buffer {inst {inverters 0}} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || ($inverters && [get_property $cell is_inverter])}
}
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# DELAY CHAIN
# From the port, every delay buffer drives the next one alone, and the last drives the root buffer
# of the register port's tree.
set chain {}
set net [[$block findBTerm reg_clk] getNet]
while 1 {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne $clock_delay_buffer} {
        break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
}
set loads [input_loads $net]
if {[llength $chain] == 0} {
    error "no $clock_delay_buffer chain at the root of reg_clk"
}
if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    error "the delay chain ends on [llength $loads] loads, not on one root buffer"
}
set root [[lindex $loads 0] getInst]
set first [[lindex $chain 0] getName]
set last [[lindex $chain end] getName]
set chain_in [get_pins $first/A]
set root_in [get_pins [$root getName]/A]
figure chain_buffers [llength $chain] "$clock_delay_buffer, $first to $last, then [$root getName]"

# The tree below the root, through buffers and inverters, for area and power.
set tree [list $root]
set level [list $root]
while {[llength $level]} {
    set next {}
    foreach inst $level {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [input_loads [$iterm getNet]] {
                if {[is_buffer [$load getInst] 1]} {
                    lappend next [$load getInst]
                }
            }
        }
    }
    lappend tree {*}$next
    set level $next
}

# Cells for the power table, with their areas. Fill, decaps and taps are left out of the top's cells.
set cells [open $::env(CELLS) w]
puts $cells "group\tinstance\tcell\tarea_um2"
foreach group {chain tree} {
    foreach inst [set $group] {
        puts $cells [join [list $group [$inst getName] [[$inst getMaster] getName] [format %.5f [area $inst]]] \t]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        continue
    }
    puts $cells [join [list top [$inst getName] [$master getName] [format %.5f [area $inst]]] \t]
}
close $cells

# TIMING
read_spef $::env(SPEF)

# The chain and the tree must be timed on extracted wires, not as ideal ones.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set clock_cells [lmap inst [concat $chain $tree] {$inst getName}]
foreach line [split $text \n] {
    set driver [string trim $line]
    if {$driver eq "reg_clk" || [lindex [split $driver /] 0] in $clock_cells} {
        error "$driver on the register port's clock has no parasitics"
    }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach {label edge} {late max early min} {
    set arrival_in($edge) [get_property $chain_in arrival_${edge}_rise]
    set delay [expr {[get_property $root_in arrival_${edge}_rise] - $arrival_in($edge)}]
    figure chain_delay_$label [ps $delay] "$first/A to [$root getName]/A, ps"
}

# INSERTION DELAY
# Rising-edge register clock pins of the top's own cells, without the tiles and memories.
proc arrivals {clock edge} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        lappend values [get_property $pin arrival_${edge}_rise]
    }
    if {![llength $values]} {
        error "no registers on $clock"
    }
    return $values
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc report_insertion {state} {
    foreach clock {reg_clk clk} {
        set late [mean [arrivals $clock max]]
        set early [mean [arrivals $clock min]]
        figure ${state}_${clock}_insertion_late [ps $late] "mean over [llength [arrivals $clock max]] registers, ps"
        figure ${state}_${clock}_insertion_early [ps $early]
        figure ${state}_${clock}_spread [ps [expr {$late - $early}]] "late less early mean, ps"
    }
}

# SLACK
proc worst {name delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        figure $name none "no path"
        return
    }
    set path [lindex $paths 0]
    figure $name [ps [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
proc failing {name args} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 {*}$args]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    figure $name [llength $paths] "endpoints below 0"
    figure ${name}_total [ps $total] "total negative slack, ps"
}
# REGISTER PORT INPUTS
set port_names {}
foreach bterm [$block getBTerms] {
    if {[string match reg_* [$bterm getName]] && [$bterm getName] ne "reg_clk" && [$bterm getIoType] eq "INPUT"} {
        lappend port_names [$bterm getName]
    }
}
set port_inputs [get_ports $port_names]
figure reg_port_inputs [llength $port_names]
proc report_slack {state} {
    worst ${state}_hold min
    worst ${state}_hold_reg_ports min -from $::port_inputs
    worst ${state}_hold_reg_clk_to_clk min -from [get_clocks reg_clk] -to [get_clocks clk]
    worst ${state}_hold_clk_to_reg_clk min -from [get_clocks clk] -to [get_clocks reg_clk]
    failing ${state}_hold_fails_reg_clk_to_clk -from [get_clocks reg_clk] -to [get_clocks clk]
    failing ${state}_hold_fails_clk_to_reg_clk -from [get_clocks clk] -to [get_clocks reg_clk]
    worst ${state}_setup max
    report_checks -path_delay min -from $::port_inputs -digits 1
    report_checks -path_delay min -from [get_clocks reg_clk] -to [get_clocks clk] -digits 1
    report_checks -path_delay min -from [get_clocks clk] -to [get_clocks reg_clk] -digits 1
}

report_insertion with
report_slack with

# WITHOUT THE CHAIN
# Every cell and wire arc from the first buffer's input to the root buffer's input is set to zero,
# so the clock reaches the root as it reached the chain. The root's input slew stays the last
# buffer's, and the hold buffers stay as placed.
set previous ""
foreach inst $chain {
    set name [$inst getName]
    if {$previous ne ""} {
        set_assigned_delay -net -from [get_pins $previous/Y] -to [get_pins $name/A] 0
    }
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
    set previous $name
}
set_assigned_delay -net -from [get_pins $previous/Y] -to $root_in 0

foreach {label edge} {late max early min} {
    set difference [expr {[get_property $root_in arrival_${edge}_rise] - $arrival_in($edge)}]
    figure bypass_error_$label [ps $difference] "root arrival without the chain less chain input arrival with it, ps"
    if {abs($difference) > 0.05} {
        error "bypass of the delay chain is not exact: $label arrival at the root is [ps $difference] ps off"
    }
}

report_insertion without
report_slack without
close $out
