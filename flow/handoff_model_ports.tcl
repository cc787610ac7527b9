source $::env(FLOW_DIR)/handoff_procs.tcl

# MODEL IN A WRAPPER
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(WRAPPER)
link_design $::env(DESIGN)_wrapper

# The abstract and the timing view must name the same pins with the same directions.
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    error "$::env(LEF) has no macro $::env(DESIGN)"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$::env(DESIGN)]] {
    set name [get_property $pin name]
    if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet [get_lib_cells */$::env(DESIGN)]/$name\[*\]]]} {
        continue
    }
    lappend lib_pins [list $name [get_property $pin direction]]
}
set lef_pins [lsort $lef_pins]
set lib_pins [lsort $lib_pins]
if {$lef_pins ne $lib_pins} {
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    error "abstract and timing view disagree: LEF only {[lrange $only_lef 0 5]}, Liberty only {[lrange $only_lib 0 5]}"
}
puts "abstract and timing view: [llength $lef_pins] signal pins agree"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# FLAT TABLE
set flat_rows {}
set references {}
set source [open $::env(FLAT)]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        corner { set flat_corner [lindex $line 1] }
        reference { dict set references [lindex $line 1] [lrange $line 3 4] }
        setup - hold { lappend flat_rows $line }
        "" {}
        default { error "$::env(FLAT): unread line: $line" }
    }
}
close $source
if {![info exists flat_corner] || $flat_corner ne $::env(CORNER)} {
    error "$::env(FLAT) is not the flat run at $::env(CORNER)"
}
set group_count [expr {[llength [port_groups]] / 4}]
if {[llength $flat_rows] != 2 * $group_count} {
    error "$::env(FLAT) has [llength $flat_rows] rows, the constraints' $group_count port groups need [expr {2 * $group_count}]"
}

# CLOCK REFERENCES
# The wrapper has no register to refer to, so each budget is moved by the flat run's arrival at
# its reference register. Setup launches inputs late and captures outputs early, hold the reverse.
foreach row $flat_rows {
    lassign $row check direction clock names outside min_outside kind
    if {$kind ne "timed" || $check ne "setup"} {
        continue
    }
    lassign [dict get $references $clock] early late
    set ports [get_ports $names]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$outside + $late}] $ports
        set_input_delay -clock $clock -min [expr {$min_outside + $early}] $ports
    } else {
        set_output_delay -clock $clock -max [expr {$outside - $early}] $ports
        set_output_delay -clock $clock -min [expr {$min_outside - $late}] $ports
    }
}

# COMPARISON
# Either side without a hold path where the other has one is a miss.
set tolerance $::env(TOLERANCE)
set misses 0
set out [open $::env(OUT) w]
puts $out [format "%-5s %-6s %-42s %-7s %9s %7s %9s %8s  %s" check direction ports kind flat_ps crpr_ps model_ps diff_ps verdict]
foreach row $flat_rows {
    lassign $row check direction clock names outside min_outside kind flat_slack plain_slack
    set worst [worst_path $check $direction $names]
    set model_slack [expr {[llength $worst] ? [lindex $worst 0] : "none"}]
    set figures [lmap value [list $flat_slack - $model_slack -] {
        expr {[string is double -strict $value] ? [format %.1f $value] : $value}
    }]
    if {$flat_slack eq "none" && $model_slack eq "none"} {
        set verdict "not judged: no $check check"
    } elseif {$flat_slack eq "none" || $model_slack eq "none"} {
        set verdict "FAIL: $check path on one side only"
        incr misses
    } else {
        set difference [expr {$model_slack - $plain_slack}]
        set figures [lmap value [list $flat_slack [expr {$flat_slack - $plain_slack}] $model_slack $difference] {
            format %.1f $value
        }]
        if {$kind ne "timed"} {
            set verdict "not judged: bounded without clock latency"
        } elseif {abs($difference) <= $tolerance} {
            set verdict pass
        } else {
            set verdict FAIL
            incr misses
        }
    }
    puts $out [format "%-5s %-6s %-42s %-7s %9s %7s %9s %8s  %s" $check $direction $names $kind {*}$figures $verdict]
}
foreach row $flat_rows {
    lassign $row check direction clock names outside min_outside
    if {$check eq "setup"} {
        puts $out [format "budget %-6s %-8s max %7s ps  min %7s ps  %s" $direction $clock $outside $min_outside $names]
    }
}
dict for {clock times} $references {
    puts $out [format "reference %-8s early %7.1f ps  late %7.1f ps" $clock {*}$times]
}
puts $out "corner $::env(CORNER)"
puts $out "tolerance $tolerance ps"
close $out
if {$misses} {
    error "$misses port checks differ from the flat run by more than $tolerance ps or have a path on one side only"
}
puts "every timed port group within $tolerance ps of the flat run at setup and hold"
