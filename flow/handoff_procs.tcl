# The rows of the port budgets in the constraints, then the scan ports, which share no row.
proc port_groups {} {
    if {![info exists ::budgets]} {
        error "$::env(SDC) leaves no table of port budgets"
    }
    set groups $::budgets
    lappend groups clk input {scan_in*} - clk output {scan_out*} -
    return $groups
}

# {slack startpoint endpoint} of the worst setup or hold path from or to the ports that ends at a
# register or a port, or {} if none. A bound without clocks can also end inside, where case
# analysis stops a path, and a model has no such endpoint.
proc worst_path {check direction names} {
    set key [dict get {input -from output -to} $direction]
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay $key [get_ports $names] -sort_by_slack \
        -group_path_count 50 -endpoint_path_count 1]
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[get_property $path endpoint_clock] ne "" || [llength [get_ports -quiet $endpoint]]} {
            return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
        }
    }
    return {}
}
