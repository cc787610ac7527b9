# PATH GROUPS
# The worst setup and hold path of each group of a level, for the trial's tables. Sourced by a
# stage once parasitics are estimated; writes $path_groups_file and fails on a group with no path.
set loop_registers [get_cells -hierarchical -quiet *u_acs.metric*]
set registers [all_registers]
if {$::env(DESIGN) eq "mlse_tile"} {
    set groups [list \
        loop      [list -from $loop_registers -to $loop_registers] \
        registers [list -from $registers -to [delete_from_list $registers $loop_registers]] \
        inputs    [list -from [all_inputs -no_clocks] -to $registers] \
        outputs   [list -from $registers -to [all_outputs]]]
} else {
    set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
    set tiles [get_cells -quiet u_tile*]
    set groups [list \
        symbol_inputs   [list -from [get_ports {sym_valid sym_data*}]] \
        symbol_ready    [list -to [get_ports sym_ready]] \
        decision_ready  [list -from [get_ports dec_ready]] \
        decision_output [list -to [get_ports {dec_valid dec_data*}]] \
        sram_reads      [list -from $memories] \
        sram_writes     [list -to $memories] \
        constants       [list -to [get_pins u_tile*/cst_*]] \
        tile_inputs     [list -to $tiles] \
        tile_outputs    [list -from $tiles] \
        registers       [list -from [delete_from_list $registers $memories] \
                             -to [delete_from_list $registers $memories]]]
}

set report [open $path_groups_file w]
puts $report [format "%-16s %-6s %9s  %s" group check slack endpoint]
foreach {name selection} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            close $report
            error "path group $name has no $check path"
        }
        set path [lindex $paths 0]
        puts $report [format "%-16s %-6s %9.1f  %s" $name $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts "path groups: $path_groups_file"
