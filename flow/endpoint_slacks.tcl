source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SETUP SLACK AT EVERY ENDPOINT
# The routed database with the flow's own extraction, as the flow times it, one line for each
# endpoint that sign-off timed. An endpoint that the flow cannot find is written without a slack.
set names [open $::env(ENDPOINTS)]
set out [open $::env(OUT) w]
puts $out "endpoint\tslack_ps"
set count 0
while {[gets $names name] >= 0} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {![llength $object]} {
        set object [get_ports -quiet $pattern]
    }
    set slack ""
    if {[llength $object] == 1} {
        set slack [get_property $object slack_max]
    }
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
        puts $out "$name\t"
        continue
    }
    puts $out "$name\t[format %.2f $slack]"
    incr count
}
close $names
close $out
puts "endpoints timed: $count"
