source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
switch $::env(BOUND) {
    plain {
        read_spef $::env(SPEF)
    }
    router {
        read_spef $::env(SPEF)
        source $::env(COUPLING_HOOK)
    }
    classic {
        read_spef -max -coupling_reduction_factor 2 $::env(SPEF)
        read_spef -min -coupling_reduction_factor 0 $::env(SPEF)
    }
    default {
        error "BOUND is plain, router or classic, not $::env(BOUND)"
    }
}
set check [expr {$::env(CORNER) eq "SS" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set arrival_property [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]

set out [open $::env(OUT) w]
puts $out "symbol inputs of [$block getName], $check at $::env(CORNER), $::env(BOUND) coupling: [file normalize $::env(IN)]"

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# PORT REGISTER CLOCKS
# Clock arrivals as the check sees them: late for setup, early for hold, with the derates.
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [get_full_name [get_property $pin clocks]] ne "clk"} {
        continue
    }
    set name [get_full_name $pin]
    set value [get_property $pin $arrival_property]
    if {![string is double -strict $value]} {
        error "$name has no clock arrival"
    }
    dict lappend groups all $value
    set arrival($name) $value
}
foreach pin [get_fanin -to [get_ports {dec_valid dec_data*}] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[info exists arrival($name)]} {
        dict lappend groups decision $arrival($name)
    }
}

# PATH PARTS
# Each endpoint's worst path from the symbol inputs, read from the timer's own report with the
# input pins listed, so that wire and cell delays stand on lines of their own.
set parts {launch outside port buffer repair pad logic wire capture uncertainty library slack}
proc path_parts {text} {
    set found [dict create buffer 0.0 repair 0.0 pad 0.0 logic 0.0 wire 0.0 repair_count 0 pad_count 0]
    set clock_lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value]} {
            lappend clock_lines $value
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+.*input external delay} $line -> value]} {
            dict set found outside $value
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty} $line -> value]} {
            dict set found uncertainty [expr {abs($value)}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold) time} $line -> value]} {
            dict set found library [expr {abs($value)}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            dict set found slack $value
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> value pin master]} {
            if {$master eq "in"} {
                dict set found port $value
            } elseif {[regexp {/(A|D|SI|SE)$} $pin] || ![string match */Y $pin]} {
                dict set found wire [expr {[dict get $found wire] + $value}]
            } else {
                set inst [file dirname $pin]
                if {[regexp {^input_hold\d+$} $inst]} {
                    dict incr found pad_count
                    dict set found pad [expr {[dict get $found pad] + $value}]
                } elseif {[regexp {^hold\d+$} $inst]} {
                    dict incr found repair_count
                    dict set found repair [expr {[dict get $found repair] + $value}]
                } elseif {[regexp {^input\d+$} $inst]} {
                    dict set found buffer [expr {[dict get $found buffer] + $value}]
                } else {
                    dict set found logic [expr {[dict get $found logic] + $value}]
                }
            }
        }
    }
    if {[llength $clock_lines] != 2} {
        error "path report not understood: [llength $clock_lines] clock lines\n$text"
    }
    dict set found launch [lindex $clock_lines 0]
    dict set found capture [lindex $clock_lines 1]
    foreach key {outside port uncertainty library slack} {
        if {![dict exists $found $key]} {
            error "path report not understood: no $key\n$text"
        }
    }
    return $found
}

set ports [get_ports {sym_valid sym_data*}]
set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] != [llength $ports]} {
    error "[llength $paths] paths from [llength $ports] symbol inputs"
}
set rows {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    with_output_to_variable text {
        report_checks -from [get_ports $start] -to [get_pins $end] -path_delay $delay -fields {input_pins} -digits 2
    }
    set row [path_parts $text]
    dict set row start $start
    dict set row end $end
    lappend rows $row
}
foreach row $rows {
    dict lappend groups capture $arrival([file dirname [dict get $row end]]/CLK)
}
foreach key {all capture decision} {
    if {![dict exists $groups $key]} {
        error "no clk register of the group $key"
    }
}
set mean [lindex [stats [dict get $groups all]] 2]
puts $out ""
puts $out [format "%-28s %6s %8s %8s %8s %8s %9s" "clk registers" count min mean max spread "to mean"]
foreach {key label} {all "all" capture "symbol captures" decision "decision outputs"} {
    lassign [stats [dict get $groups $key]] count low average high spread
    puts $out [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %+9.1f" $label $count $low $average $high $spread [expr {$average - $mean}]]
}

set rows [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $rows]

puts $out ""
puts $out "[llength $rows] paths; worst: [dict get [lindex $rows 0] start] -> [dict get [lindex $rows 0] end]"
puts $out [format "%-36s %9s %9s %9s %9s" part worst min mean max]
set labels [subst {
    launch      "launch clock (mean arrival)"
    outside     "outside delay"
    port        "port"
    buffer      "input buffer"
    repair      "hold repair buffers"
    pad         "input hold pad"
    logic       "other cells"
    wire        "wires"
    capture     "capture clock"
    uncertainty "uncertainty"
    library     "library $check time"
    slack       "slack"
}]
foreach {key label} $labels {
    lassign [stats [lmap row $rows {dict get $row $key}]] count low average high
    puts $out [format "%-36s %9.1f %9.1f %9.1f %9.1f" $label [dict get [lindex $rows 0] $key] $low $average $high]
}
lassign [stats [lmap row $rows {expr {[dict get $row capture] - [dict get $row launch]}}]] count low average high
puts $out [format "%-36s %9.1f %9.1f %9.1f %9.1f" "capture less launch" \
    [expr {[dict get [lindex $rows 0] capture] - [dict get [lindex $rows 0] launch]}] $low $average $high]
foreach key {repair_count pad_count} label {"hold repair buffers, count" "input hold pad, count"} {
    lassign [stats [lmap row $rows {dict get $row $key}]] count low average high
    puts $out [format "%-36s %9d %9d %9.1f %9d" $label [dict get [lindex $rows 0] $key] $low $average $high]
}

puts $out ""
puts $out "ten worst paths (slack, start, end)"
foreach row [lrange $rows 0 9] {
    puts $out [format "%9.1f  %s -> %s" [dict get $row slack] [dict get $row start] [dict get $row end]]
}
close $out
