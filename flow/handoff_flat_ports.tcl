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
source $::env(FLOW_DIR)/flat_design.tcl

set out [open $::env(OUT) w]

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
# Each group's slack is taken twice: as the flat run reports it, and without the credit for clock
# reconvergence, which a model can't carry because it sees neither clock path.
set rows {}
foreach {clock direction names outside} [port_groups] {
    set kind timed
    foreach port [get_ports $names] {
        if {[get_full_name $port] in $::bounded} {
            set kind bounded
        }
    }
    set worst [worst_setup $direction $names]
    if {![llength $worst]} {
        error "no setup path [dict get {input from output to} $direction] $names"
    }
    lappend rows [list $direction $clock $names $outside $kind {*}$worst]
}
set sta_crpr_enabled 0
foreach row $rows {
    lassign $row direction clock names outside kind slack startpoint endpoint
    set plain [lindex [worst_setup $direction $names] 0]
    puts $out [list group $direction $clock $names $outside $kind $slack $plain $startpoint $endpoint]
}
close $out
puts "port groups written to $::env(OUT)"
