source $::env(FLOW_DIR)/handoff_procs.tcl

# BOUNDED PORTS
# Ports that the constraints bound with -ignore_clock_latency are noted as they are read. A
# model folds each register's clock latency into its arcs, so these can't be compared.
set ::bounded {}
rename set_max_delay handoff_set_max_delay
proc set_max_delay {args} {
    if {"-ignore_clock_latency" in $args} {
        foreach key {-from -to} {
            set at [lsearch -exact $args $key]
            if {$at < 0} {
                continue
            }
            foreach object [lindex $args $at+1] {
                if {[catch {get_property $object direction}]} {
                    continue
                }
                set name [get_full_name $object]
                if {[llength [get_ports -quiet $name]]} {
                    lappend ::bounded $name
                }
            }
        }
    }
    uplevel 1 [list handoff_set_max_delay {*}$args]
}

# HOLD BUDGETS
# The minimum outside delay of each port is noted as the constraints set it, so the model is
# given the same hold budget.
set ::port_min_outside {}
proc note_min_outside {arguments} {
    if {"-max" in $arguments && "-min" ni $arguments} {
        return
    }
    set delay [lindex $arguments end-1]
    foreach object [lindex $arguments end] {
        set name [get_full_name $object]
        if {![llength [get_ports -quiet $name]]} {
            continue
        }
        if {[dict exists $::port_min_outside $name]} {
            dict set ::port_min_outside $name [expr {min($delay, [dict get $::port_min_outside $name])}]
        } else {
            dict set ::port_min_outside $name $delay
        }
    }
}
rename set_input_delay handoff_set_input_delay
proc set_input_delay {args} {
    note_min_outside $args
    uplevel 1 [list handoff_set_input_delay {*}$args]
}
rename set_output_delay handoff_set_output_delay
proc set_output_delay {args} {
    note_min_outside $args
    uplevel 1 [list handoff_set_output_delay {*}$args]
}

source $::env(FLOW_DIR)/flat_design.tcl

set out [open $::env(OUT) w]
puts $out [list corner $::env(CORNER)]

# CLOCK REFERENCES
# The budgets count from the register that stands for each clock's mean arrival.
foreach clock [lsort -unique [lmap {clock direction names outside} [port_groups] {set clock}]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock has no reference register: is the tree built?"
    }
    set pin [lindex $words $at+1]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    puts $out [list reference $clock [get_full_name $pin] $early $late]
}

# GROUPS
# Each group's slacks are taken twice: as the flat run reports them, and without the credit for
# clock reconvergence, which a model can't carry because it sees neither clock path. A group
# without a hold path is written as none, as in func where the resets and scan ports have none.
set rows {}
foreach {clock direction names outside} [port_groups] {
    set kind timed
    set mins {}
    foreach port [get_ports $names] {
        set name [get_full_name $port]
        if {$name in $::bounded} {
            set kind bounded
        }
        if {[dict exists $::port_min_outside $name]} {
            lappend mins [dict get $::port_min_outside $name]
        }
    }
    set mins [lsort -real -unique $mins]
    if {[llength $mins] > 1} {
        error "the ports {$names} have minimum outside delays {$mins}, and the model is given one per group"
    }
    set min_outside [expr {[llength $mins] ? [lindex $mins 0] : "-"}]
    if {$kind eq "timed" && $min_outside eq "-"} {
        error "the constraints give {$names} no minimum outside delay"
    }
    foreach check {setup hold} {
        set worst [worst_path $check $direction $names]
        if {![llength $worst] && $check eq "setup"} {
            error "no setup path [dict get {input from output to} $direction] $names"
        }
        if {![llength $worst]} {
            set worst {none {} {}}
        }
        lappend rows [list $check $direction $clock $names $outside $min_outside $kind {*}$worst]
    }
}
set sta_crpr_enabled 0
foreach row $rows {
    lassign $row check direction clock names outside min_outside kind slack startpoint endpoint
    set plain none
    if {$slack ne "none"} {
        set worst [worst_path $check $direction $names]
        if {![llength $worst]} {
            error "the $check path [dict get {input from output to} $direction] $names is gone without CRPR"
        }
        set plain [lindex $worst 0]
    }
    puts $out [list $check $direction $clock $names $outside $min_outside $kind $slack $plain $startpoint $endpoint]
}
close $out
puts "port groups written to $::env(OUT)"
