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
set flat_groups {}
set references {}
set source [open $::env(FLAT)]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        reference { dict set references [lindex $line 1] [lrange $line 3 4] }
        group { lappend flat_groups [lrange $line 1 end] }
        "" {}
        default { error "$::env(FLAT): unread line: $line" }
    }
}
close $source
if {[llength $flat_groups] != [llength [port_groups]] / 4} {
    error "$::env(FLAT) has [llength $flat_groups] port groups, the constraints [expr {[llength [port_groups]] / 4}]"
}

# CLOCK REFERENCES
# The wrapper has no register to refer to, so each budget is moved by the flat run's arrival at
# its reference register: late for inputs, early for the outputs' required time.
foreach group $flat_groups {
    lassign $group direction clock names outside kind
    if {$kind ne "timed"} {
        continue
    }
    lassign [dict get $references $clock] early late
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$outside + $late}] [get_ports $names]
    } else {
        set_output_delay -clock $clock -max [expr {$outside - $early}] [get_ports $names]
    }
}

# COMPARISON
set tolerance $::env(TOLERANCE)
set misses 0
set out [open $::env(OUT) w]
puts $out [format "%-6s %-42s %-7s %9s %7s %9s %8s  %s" direction ports kind flat_ps crpr_ps model_ps diff_ps verdict]
foreach group $flat_groups {
    lassign $group direction clock names outside kind flat_slack plain_slack
    set worst [worst_setup $direction $names]
    if {![llength $worst]} {
        error "the model has no setup path [dict get {input from output to} $direction] $names"
    }
    set model_slack [lindex $worst 0]
    set difference [expr {$model_slack - $plain_slack}]
    if {$kind ne "timed"} {
        set verdict "not judged: bounded without clock latency"
    } elseif {abs($difference) <= $tolerance} {
        set verdict pass
    } else {
        set verdict FAIL
        incr misses
    }
    puts $out [format "%-6s %-42s %-7s %9.1f %7.1f %9.1f %8.1f  %s" $direction $names $kind $flat_slack \
        [expr {$flat_slack - $plain_slack}] $model_slack $difference $verdict]
}
dict for {clock times} $references {
    puts $out [format "reference %-8s early %7.1f ps  late %7.1f ps" $clock {*}$times]
}
puts $out "tolerance $tolerance ps"
close $out
if {$misses} {
    error "$misses port groups differ from the flat run by more than $tolerance ps"
}
puts "every timed port group within $tolerance ps of the flat run"
