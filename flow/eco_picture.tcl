source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN)

# The ECO's cells are highlighted among the placed cells; nets and fill are left out.
set block [ord::get_db_block]
set marked 0
set cells [open $::env(CELLS) r]
foreach line [split [string trim [read $cells]] "\n"] {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst eq "NULL"} {
        error "no cell [lindex [split $line "\t"] 0] in the layout"
    }
    gui::highlight_inst [$inst getName] 1
    incr marked
}
close $cells
puts "cells marked: $marked"
set options {}
foreach control {"Nets/*" "Misc/Instances/names" "Instances/Physical/*"} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(WIDTH) $::env(OUT)
if {[info exists ::env(AREA)]} {
    save_image {*}$options -area $::env(AREA) -width $::env(WIDTH) [file rootname $::env(OUT)]_area.png
}
