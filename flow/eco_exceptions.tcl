source $::env(FLOW_DIR)/kit.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ENDPOINTS UNDER EXCEPTIONS
# Every endpoint of a path that one of the constraints' exceptions covers in func: the crossings
# between clk and reg_clk both ways, the two reset inputs, and the scan ports.
proc endpoints {label paths} {
    set names {}
    foreach path $paths {
        lappend names "$label [get_full_name [get_property $path endpoint]]"
    }
    puts "$label: [llength $names]"
    return $names
}

set limit [list -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set lines {}
lappend lines {*}[endpoints reg_clk_to_clk [find_timing_paths -from [get_clocks reg_clk] -to [get_clocks clk] {*}$limit]]
lappend lines {*}[endpoints clk_to_reg_clk [find_timing_paths -from [get_clocks clk] -to [get_clocks reg_clk] {*}$limit]]
lappend lines {*}[endpoints rst_n [find_timing_paths -from [get_ports rst_n] {*}$limit]]
lappend lines {*}[endpoints reg_rst_n [find_timing_paths -from [get_ports reg_rst_n] {*}$limit]]
lappend lines {*}[endpoints scan_in [find_timing_paths -from [get_ports scan_in*] {*}$limit]]
lappend lines {*}[endpoints scan_out [find_timing_paths -to [get_ports scan_out*] {*}$limit]]
if {[llength $lines] == 0} {
    error "no endpoint under an exception"
}
set out [open $::env(OUT) w]
puts $out [join [lsort $lines] \n]
close $out
