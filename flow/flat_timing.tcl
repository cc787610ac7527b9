source $::env(FLOW_DIR)/flat_design.tcl

# FLAT TIMING
# Setup is judged at the slow corner and hold at the fast one, over the whole design and over the
# paths that enter or leave a copy of the block.
set delay [dict get {setup max hold min} $::env(CHECK)]
set copies [get_cells -filter "ref_name == $::env(BLOCK)" *]
set into [get_pins -of_objects $copies -filter "direction == input"]
set out_of [get_pins -of_objects $copies -filter "direction == output"]

proc worst_path {scope args} {
    set paths [find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no $::env(CHECK) path $scope"
    }
    set worst [lindex $paths 0]
    format "%-22s %8.1f ps  %s -> %s" "worst, $scope" [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set out [open $::env(OUT) w]
puts $out "$::env(CHECK) at $::env(CORNER), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $out [worst_path all]
puts $out [worst_path "into $::env(BLOCK)" -through $into]
puts $out [worst_path "out of $::env(BLOCK)" -through $out_of]
with_output_to_variable tns { report_tns -$delay -digits 1 }
puts $out "total negative slack [lindex $tns end] ps"

# TEN WORST ENDPOINTS
puts $out "ten worst endpoints:"
foreach path [lrange [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1] 0 9] {
    puts $out [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# PATHS
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay $delay -through $into -group_path_count 2 -digits 1
report_checks -path_delay $delay -through $out_of -group_path_count 2 -digits 1

# VERDICT
set slack [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
if {$slack < 0} {
    error "$::env(CHECK) misses by [format %.1f [expr {-$slack}]] ps at $::env(CORNER)"
}
puts "$::env(CHECK) met at $::env(CORNER) with [format %.1f $slack] ps"
