source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN)

# ADDED CELLS
set block [ord::get_db_block]
set centres {}
set cells [open $::env(CELLS) r]
foreach line [split [string trim [read $cells]] "\n"] {
    set name [lindex [split $line "\t"] 0]
    # The layout keeps a register's brackets escaped, as its DEF writes them.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name in the layout"
    }
    gui::highlight_inst [$inst getName] 3
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
close $cells
puts "cells marked: [expr {[llength $centres] / 2}]"

# A cell is a pixel or two wide in both pictures, so each added cell also gets a dot whose size is
# given in pixels.
proc mark_cells {centres size} {
    gui::clear_labels
    foreach {x y} $centres {
        add_label -position [list $x $y] -color magenta -size $size "\u25cf"
    }
}

# WHOLE DIE
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
mark_cells $centres 12
set die [$block getDieArea]
set margin [expr {[$die dx] / 40}]
set die_area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] side {-1 -1 1 1} {
    lappend die_area [expr {($corner + $side * $margin) / 1000.0}]
}
save_image -area $die_area -width $::env(WIDTH) $::env(OUT)

# SOUTH BAND
gui::set_display_controls "Heat Maps/Placement Density" visible false
mark_cells $centres 7
save_image -area $::env(AREA) -width $::env(WIDTH) [file rootname $::env(OUT)]_area.png
