# CHANNELS BETWEEN TILES
# Tracks that global routing asks for against those it has, across each channel. A cut across a
# vertical channel counts its vertical layers and one across the middle channel its horizontal
# layers. Each gcell counts whose centre lies inside the channel.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    error "no global routing grid to report the channels from"
}
set tech [ord::get_db_tech]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_block} {
        lappend tiles [$inst getBBox]
    }
}
set lefts [lsort -integer -unique [lmap box $tiles {$box xMin}]]
set rights [lsort -integer -unique [lmap box $tiles {$box xMax}]]
set bottoms [lsort -integer -unique [lmap box $tiles {$box yMin}]]
set tops [lsort -integer -unique [lmap box $tiles {$box yMax}]]
if {[llength $lefts] < 2 || [llength $bottoms] != 2} {
    error "channels need two rows of tiles in two or more columns of $channel_block"
}

# Gcell centres, each as {index centre}.
proc centres {edges} {
    set result {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        lappend result [list $index [expr {([lindex $edges $index] + [lindex $edges [expr {$index + 1}]]) / 2}]]
    }
    return $result
}
set columns [centres [$grid getGridX]]
set rows [centres [$grid getGridY]]

# Capacity and demand of a layer across the channel at each cut along it, from low to high.
proc cuts {layer across along low high from to vertical} {
    set result {}
    foreach cut $along {
        lassign $cut cut_index cut_centre
        if {$cut_centre < $from || $cut_centre > $to} {
            continue
        }
        set capacity 0
        set demand 0
        foreach cell $across {
            lassign $cell index centre
            if {$centre < $low || $centre > $high} {
                continue
            }
            set x [expr {$vertical ? $index : $cut_index}]
            set y [expr {$vertical ? $cut_index : $index}]
            set capacity [expr {$capacity + [$::grid getCapacity $layer $x $y]}]
            set demand [expr {$demand + [$::grid getUsage $layer $x $y]}]
        }
        lappend result [list $cut_centre $capacity $demand]
    }
    return $result
}

set dbu [$block getDbUnitsPerMicron]
set channels {}
for {set column 1} {$column < [llength $lefts]} {incr column} {
    lappend channels "between columns $column and [expr {$column + 1}]" 1 \
        [lindex $rights [expr {$column - 1}]] [lindex $lefts $column] [lindex $bottoms 0] [lindex $tops 1]
}
lappend channels "between the rows" 0 [lindex $tops 0] [lindex $bottoms 1] [lindex $lefts 0] [lindex $rights end]

# Tracks left to routing once the flow's adjustment of each layer is taken off.
set adjustment [dict create]
if {[info exists routing_adjustments]} {
    set adjustment $routing_adjustments
}

set out [open $channel_report_file w]
puts $out [format "%-26s %-5s %8s %8s %9s %9s %7s %10s" channel layer tracks usable demand mean "use %" "worst at um"]
foreach {name vertical low high from to} $channels {
    set across [expr {$vertical ? $columns : $rows}]
    set along [expr {$vertical ? $rows : $columns}]
    foreach layer_name [expr {$vertical ? $channel_vertical_layers : $channel_horizontal_layers}] {
        set layer [$tech findLayer $layer_name]
        set found [cuts $layer $across $along $low $high $from $to $vertical]
        if {![llength $found]} {
            error "no gcell lies in the channel $name"
        }
        set worst [lindex [lsort -real -decreasing -index 2 $found] 0]
        lassign $worst at capacity demand
        set mean [expr {[tcl::mathop::+ {*}[lmap cut $found {lindex $cut 2}]] / double([llength $found])}]
        if {$capacity <= 0} {
            error "$layer_name has no tracks in the channel $name"
        }
        set usable [expr {$capacity * (1.0 - ([dict exists $adjustment $layer_name] ? [dict get $adjustment $layer_name] : 0))}]
        puts $out [format "%-26s %-5s %8d %8d %9d %9.1f %7.1f %10.1f" $name $layer_name [expr {int($capacity)}] \
            [expr {int($usable)}] [expr {int($demand)}] $mean [expr {100.0 * $demand / $usable}] [expr {double($at) / $dbu}]]
    }
}
close $out
puts "channels: [expr {[llength $channels] / 6}] reported in $channel_report_file"
