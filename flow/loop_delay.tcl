source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(NETLIST)
link_design mlse_acs
read_sdc $::env(SDC)

# LOOP
# The add-compare-select loop from metric register to metric register, on the netlist alone
# (no wires), with the thresholds that its synthesis was given.
set loop [get_cells -hierarchical metric*]
set paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
if {![llength $paths]} {
    error "no loop path in $::env(NETLIST)"
}
set path [lindex $paths 0]
set thresholds [dict create]
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    regexp {_ASAP7_75t_(\w+)$} $cell -> vt
    dict set thresholds [get_full_name [get_cells -of_objects $pin]] $vt
}
set counts [dict create]
dict for {name vt} $thresholds {
    dict incr counts $vt
}
set report [open $::env(OUT) w]
puts $report "thresholds $::env(VTS)"
puts $report "arrival [format %.1f [get_property $path arrival]] ps"
puts $report "slack [format %.1f [get_property $path slack]] ps"
puts $report "cells [dict size $thresholds] ($counts)"
puts $report "endpoint [get_full_name [get_property $path endpoint]]"
close $report
report_checks -from $loop -to $loop -path_delay max -digits 1
