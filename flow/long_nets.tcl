source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 30}]

# HARDENED BLOCKS
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
        lappend tiles [list [$inst getName] [$inst getBBox]]
    }
}
if {![llength $tiles]} {
    error "$::env(IN) has no instance of $::env(BLOCK)"
}

# WIRES OVER THE BLOCKS
# A segment counts by its centre line, so its length is the long side less the short one.
proc span {x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    expr {abs($dx - $dy)}
}

proc overlaps {a b} {
    expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set wired 0
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    set box [$wire getBBox]
    set near {}
    foreach tile $tiles {
        if {[overlaps $box [lindex $tile 1]]} {
            lappend near $tile
        }
    }
    if {![llength $near]} {
        continue
    }
    set total 0
    set over 0
    set crossed {}
    set layers [dict create]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set length [span [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set total [expr {$total + $length}]
        dict incr layers [[$shape getTechLayer] getName] $length
        foreach tile $near {
            lassign $tile name tile_box
            set x0 [expr {max([$shape xMin], [$tile_box xMin])}]
            set y0 [expr {max([$shape yMin], [$tile_box yMin])}]
            set x1 [expr {min([$shape xMax], [$tile_box xMax])}]
            set y1 [expr {min([$shape yMax], [$tile_box yMax])}]
            if {$x1 <= $x0 || $y1 <= $y0} {
                continue
            }
            set over [expr {$over + [span $x0 $y0 $x1 $y1]}]
            if {$name ni $crossed} {
                lappend crossed $name
            }
        }
    }
    if {$over > 0} {
        lappend rows [list $net $over $total $layers $crossed]
    }
}
if {!$wired} {
    error "$::env(IN) has no routed wire"
}

# TIMING AT THE CORNER
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare [lmap line [split $text \n] {string trim $line}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] [[$inst getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [get_ports [$bterm getName]] port]
        }
    }
    return {}
}

set rows [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]]
set out [open $::env(OUT) w]
puts $out [format "%-40s %8s %8s  %-44s %-24s %-22s %6s %8s %9s" \
    net "over um" "all um" layers blocks driver fanout "slew ps" "slack ps"]
foreach row $rows {
    lassign $row net over total layers crossed
    set name [$net getName]
    set driver [driver_of $net]
    if {![llength $driver]} {
        error "$name has no driver"
    }
    lassign $driver driver_pin driver_cell

    # The annotation report names the drivers of unannotated nets, not the nets.
    if {[get_full_name $driver_pin] in $bare} {
        error "$name has no parasitics in $::env(SPEF)"
    }
    set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    set slew 0
    foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set slack [get_property $driver_pin slack_max]
    set slack [expr {[string is double -strict $slack] ? [format %.1f $slack] : "-"}]
    set per_layer {}
    foreach layer [lsort [dict keys $layers]] {
        set length [expr {double([dict get $layers $layer]) / $dbu}]
        if {$length >= 0.5} {
            lappend per_layer [format "%s %.0f" $layer $length]
        }
    }
    set fanout [expr {[llength $loads] + [llength [lsearch -all -inline [lmap b [$net getBTerms] {$b getIoType}] OUTPUT]]}]
    puts $out [format "%-40s %8.1f %8.1f  %-44s %-24s %-22s %6d %8.1f %9s" $name \
        [expr {double($over) / $dbu}] [expr {double($total) / $dbu}] [join $per_layer ", "] \
        [join [lmap tile $crossed {string map {u_ ""} $tile}] ,] $driver_cell $fanout $slew $slack]
}
close $out
puts "long nets: [llength $rows] of the nets over [llength $tiles] copies of $::env(BLOCK), $wired routed nets"
