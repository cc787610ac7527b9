source $::env(FLOW_DIR)/flat_design.tcl
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}

# LOOP REPORT
# The add-compare-select loop of every engine, in every copy of the block, timed with the top's
# clock. An engine is named by the hierarchy above its metric registers.
set out [open $::env(OUT) w]
puts $out [join {tile engine startpoint endpoint clock_pin_ps data_arrival_ps required_ps slack_ps} \t]
set failures {}

# The late rising arrival of the core clock where it enters a copy of the block, read at the
# first cell that the copy's clock pin drives.
proc clock_pin_arrival {placement} {
    set pin [get_pins -quiet $placement/clk]
    if {$pin eq ""} {
        error "$placement has no clock pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet $placement/clk] -filter "direction == input && is_hierarchical == 0"]
    set arrivals [lmap load $loads {get_property $load arrival_max_rise}]
    if {![llength $arrivals]} {
        error "the clock pin of $placement drives no cell"
    }
    tcl::mathfunc::min {*}$arrivals
}
set engines_of_first {}
foreach placement $::env(PLACEMENTS) {
    set engines {}
    foreach register [get_cells -quiet $placement/$::env(LOOP_REGISTERS)] {
        set name [string range [get_full_name $register] [string length $placement/] end]
        dict lappend engines [regsub $::env(LOOP_ENGINE) $name {}] $register
    }
    if {$engines_of_first eq ""} {
        set engines_of_first [lsort [dict keys $engines]]
    } elseif {[lsort [dict keys $engines]] ne $engines_of_first} {
        lappend failures "$placement has engines {[lsort [dict keys $engines]]}, not those of the first copy"
    }

    set worst ""
    dict for {engine registers} $engines {
        set paths [find_timing_paths -path_delay max -from $registers -to $registers -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            lappend failures "$placement $engine has no path from its metrics to its metrics"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "%-8s %-30s %10.1f" $placement $engine $slack]
        if {$worst eq "" || $slack < [get_property [lindex $worst 1] slack]} {
            set worst [list $engine $path]
        }
    }
    if {$worst eq ""} {
        lappend failures "$placement has no add-compare-select path"
        puts $out [join [list $placement - - - - - - none] \t]
        continue
    }
    lassign $worst engine path
    set slack [get_property $path slack]
    puts $out [join [list $placement $engine [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [format %.1f [clock_pin_arrival $placement]] \
        [format %.1f [get_property $path arrival]] [format %.1f [get_property $path required]] \
        [format %.1f $slack]] \t]
    if {$slack < 0} {
        lappend failures "$placement $engine misses by [format %.1f [expr {-$slack}]] ps"
    }
}
close $out

if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] failures in the loop report"
}
puts "loops: every engine of [llength $::env(PLACEMENTS)] copies meets the clock at $::env(CORNER)"
