source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(BIN) * $dbu)}]

# OCCUPIED BINS
# A bin is taken when a macro, its keep-out, or a cell other than fill and taps covers any of it.
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set taken [dict create]
set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend boxes [$inst getBBox]
    }
}
foreach box $boxes {
    set column_first [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set column_last [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set row_first [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set row_last [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set column $column_first} {$column <= $column_last} {incr column} {
        for {set row $row_first} {$row <= $row_last} {incr row} {
            dict set taken $column,$row 1
        }
    }
}

# LARGEST EMPTY REGION
# Empty bins are joined by their edges, and the largest group is reported with its bounding box.
set seen [dict create]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {[dict exists $taken $column,$row] || [dict exists $seen $column,$row]} {
            continue
        }
        set stack [list [list $column $row]]
        dict set seen $column,$row 1
        set count 0
        lassign {1e9 1e9 -1 -1} x0 y0 x1 y1
        while {[llength $stack]} {
            lassign [lindex $stack end] c r
            set stack [lrange $stack 0 end-1]
            incr count
            set x0 [expr {min($x0, $c)}]; set x1 [expr {max($x1, $c)}]
            set y0 [expr {min($y0, $r)}]; set y1 [expr {max($y1, $r)}]
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set nc [expr {$c + $dc}]
                set nr [expr {$r + $dr}]
                if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $rows} continue
                if {[dict exists $taken $nc,$nr] || [dict exists $seen $nc,$nr]} continue
                dict set seen $nc,$nr 1
                lappend stack [list $nc $nr]
            }
        }
        lappend groups [list $count $x0 $y0 $x1 $y1]
    }
}
set groups [lsort -integer -decreasing -index 0 $groups]
set bin_um [expr {double($bin) / $dbu}]
set bin_area [expr {$bin_um * $bin_um}]
set empty [tcl::mathop::+ 0 {*}[lmap group $groups {lindex $group 0}]]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set out [open $::env(OUT) w]
puts $out [format "bins of %.2f um: %d of %d empty, %.0f um2, %.1f%% of the die (%.0f um2)" $bin_um $empty \
    [expr {$columns * $rows}] [expr {$empty * $bin_area}] [expr {100.0 * $empty * $bin_area / $die_area}] $die_area]
foreach group [lrange $groups 0 2] {
    lassign $group count x0 y0 x1 y1
    set left [expr {[$core xMin] / double($dbu) + $x0 * $bin_um}]
    set bottom [expr {[$core yMin] / double($dbu) + $y0 * $bin_um}]
    puts $out [format "empty region %.0f um2 in (%.1f %.1f) to (%.1f %.1f), %.1f x %.1f um" [expr {$count * $bin_area}] \
        $left $bottom [expr {$left + ($x1 - $x0 + 1) * $bin_um}] [expr {$bottom + ($y1 - $y0 + 1) * $bin_um}] \
        [expr {($x1 - $x0 + 1) * $bin_um}] [expr {($y1 - $y0 + 1) * $bin_um}]]
}

# SOUTH OF THE LOWER ROW
# The window below the tiles that WINDOW_TILES names, from the core's edge up to them.
set window_boxes [lmap name $::env(WINDOW_TILES) {[$block findInst $name] getBBox}]
set x0 [tcl::mathfunc::min {*}[lmap box $window_boxes {$box xMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $window_boxes {$box xMax}]]
set y1 [tcl::mathfunc::min {*}[lmap box $window_boxes {$box yMin}]]
set inside 0
dict for {key value} $seen {
    lassign [split $key ,] column row
    set x [expr {[$core xMin] + ($column + 0.5) * $bin}]
    set y [expr {[$core yMin] + ($row + 0.5) * $bin}]
    if {$x > $x0 && $x < $x1 && $y < $y1} {
        incr inside
    }
}
puts $out [format "empty below %s, x %.1f to %.1f um, y up to %.1f um: %.0f um2, %.1f%% of the die" \
    [join $::env(WINDOW_TILES) ,] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$inside * $bin_area}] [expr {100.0 * $inside * $bin_area / $die_area}]]
close $out
