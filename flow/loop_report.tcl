source $::env(FLOW_DIR)/flat_design.tcl

# LOOP REPORT
# The add-compare-select loop of every engine, in every copy of the block, timed with the top's
# clock. An engine is named by the hierarchy above its metric registers.
set out [open $::env(OUT) w]
puts $out [format "%-8s %-30s %10s" tile engine "slack (ps)"]
set failures {}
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
        set slack [get_property [lindex $paths 0] slack]
        puts [format "%-8s %-30s %10.1f" $placement $engine $slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $engine $slack]
        }
    }
    if {$worst eq ""} {
        lappend failures "$placement has no add-compare-select path"
        puts $out [format "%-8s %-30s %10s" $placement - none]
        continue
    }
    puts $out [format "%-8s %-30s %10.1f" $placement {*}$worst]
    if {[lindex $worst 1] < 0} {
        lappend failures "$placement [lindex $worst 0] misses by [expr {-[lindex $worst 1]}] ps"
    }
}
close $out

if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] failures in the loop report"
}
puts "loops: every engine of [llength $::env(PLACEMENTS)] copies meets the clock at $::env(CORNER)"
