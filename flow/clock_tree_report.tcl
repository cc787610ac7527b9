source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set clocks {clk reg_clk}
set out [open $::env(OUT) w]
puts $out "clock tree of [$block getName] at $::env(CORNER): [file normalize $::env(IN)]"
puts $out "arrivals are late rise arrivals in ps, with the constraints' derates"

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc clock_of {pin} {
    set found [get_property $pin clocks]
    return [expr {[llength $found] == 1 ? [get_full_name $found] : [join [lsort [lmap clock $found {get_full_name $clock}]] +]}]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return $value
}

# REGISTERS
# Clock pins of the top's own flops and latches, as the tree builder's script counts them. The
# clock gates' pins are not register clocks, so they stay out.
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
        dict lappend registers [clock_of $pin] [arrival $pin]
    }
}
foreach clock $clocks {
    if {![dict exists $registers $clock]} {
        error "no register clock pin of $clock"
    }
}

puts $out ""
puts $out [format "%-26s %7s %8s %8s %8s %8s" "clock pins" count min mean max spread]
foreach clock $clocks {
    puts $out [format "%-26s %7d %8.1f %8.1f %8.1f %8.1f" "$clock registers" {*}[stats [dict get $registers $clock]]]
}

# TILES AND MEMORIES
set tiles {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(BLOCK)} {
        lappend tiles $inst
    } elseif {[string match fakeram* $master]} {
        lappend memories $inst
    }
}
if {![llength $tiles] || ![llength $memories]} {
    error "$::env(IN) has [llength $tiles] tiles and [llength $memories] memories"
}

set register_mean [dict map {clock values} $registers {lindex [stats $values] 2}]
foreach {kind instances} [list tile $tiles memory $memories] {
    puts $out ""
    puts $out [format "%-34s %-9s %8s %12s" "$kind clk pin" clock arrival "ahead of mean"]
    set arrivals [dict create]
    foreach name [lsort [lmap inst $instances {$inst getName}]] {
        set pin [get_pins $name/clk]
        set clock [clock_of $pin]
        if {![dict exists $register_mean $clock]} {
            error "$name/clk has the clock '$clock', which reaches no register"
        }
        set value [arrival $pin]
        dict lappend arrivals $clock $value
        puts $out [format "%-34s %-9s %8.1f %12.1f" $name $clock $value [expr {[dict get $register_mean $clock] - $value}]]
    }
    dict for {clock values} $arrivals {
        lassign [stats $values] number low mean high spread
        puts $out [format "%-34s %-9s %8.1f %12.1f  min %.1f, max %.1f, spread %.1f" "$number pins, mean" $clock $mean \
            [expr {[dict get $register_mean $clock] - $mean}] $low $high $spread]
    }
}

# CLOCK WIRES
# A segment counts by its centre line, the long side less the short one, as in the long-net
# listing, and over a tile where it lies inside the tile's box.
proc span {x0 y0 x1 y1} {
    expr {abs(($x1 - $x0) - ($y1 - $y0))}
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare [lmap line [split $text \n] {string trim $line}]

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set nets {}
set rules [dict create]
set layers [dict create]
set ruled_layers [dict create]
set over_tiles [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver {}
    set from_port 0
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
        set driver [get_ports [[lindex [$net getBTerms] 0] getName]]
        set from_port 1
    }
    if {$driver eq ""} {
        error "[$net getName] has no driver"
    }
    if {[get_full_name $driver] in $bare} {
        error "[$net getName] has no parasitics in $::env(SPEF)"
    }
    set clock [expr {[llength $loads] ? [clock_of [lindex $loads 0]] : "none"}]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    dict incr rules [list $clock $rule]

    set wire [$net getWire]
    set total 0
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [span [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set total [expr {$total + $length}]
            dict incr layers [list $clock $layer] $length
            dict incr ruled_layers [list $clock $layer $rule] $length
            foreach tile $tiles {
                set box [$tile getBBox]
                set x0 [expr {max([$shape xMin], [$box xMin])}]
                set y0 [expr {max([$shape yMin], [$box yMin])}]
                set x1 [expr {min([$shape xMax], [$box xMax])}]
                set y1 [expr {min([$shape yMax], [$box yMax])}]
                if {$x1 > $x0 && $y1 > $y0} {
                    dict incr over_tiles [list $clock $layer] [span $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    lappend nets [list $net $clock $rule $total $driver $from_port $loads]
}
if {![llength $nets]} {
    error "$::env(IN) has no clock net"
}

proc value_of {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

set rule_names [lsort -unique [lmap key [dict keys $rules] {lindex $key 1}]]
set columns "%-9s %-6s %10s %10s[string repeat " %14s" [llength $rule_names]]"
puts $out ""
puts $out [format $columns clock layer "wire um" "over tiles" {*}$rule_names]
foreach clock [lsort -unique [lmap key [dict keys $layers] {lindex $key 0}]] {
    set totals [lrepeat [expr {2 + [llength $rule_names]}] 0]
    foreach key [lsort [dict keys $layers]] {
        lassign $key key_clock layer
        if {$key_clock ne $clock} {
            continue
        }
        set row [list [dict get $layers $key] [value_of $over_tiles $key]]
        foreach rule $rule_names {
            lappend row [value_of $ruled_layers [list $clock $layer $rule]]
        }
        puts $out [format $columns $clock $layer {*}[lmap value $row {format %.1f [expr {double($value) / $dbu}]}]]
        set totals [lmap total $totals value $row {expr {$total + $value}}]
    }
    puts $out [format $columns $clock all {*}[lmap value $totals {format %.1f [expr {double($value) / $dbu}]}]]
}

puts $out ""
puts $out [format "%-9s %-14s %6s" clock rule nets]
foreach key [lsort [dict keys $rules]] {
    puts $out [format "%-9s %-14s %6d" {*}$key [dict get $rules $key]]
}

# LONGEST CLOCK NETS
# The wire delay is the latest load's arrival less the driver's, on the extracted parasitics.
puts $out ""
puts $out [format "%-36s %-9s %-14s %8s %6s %9s %9s" net clock rule "wire um" loads "wire ps" "slew ps"]
foreach row [lrange [lsort -real -decreasing -index 3 $nets] 0 [expr {$count - 1}]] {
    lassign $row net clock rule total driver from_port loads
    set start [expr {$from_port ? 0.0 : [arrival $driver]}]
    set latest $start
    set slew 0
    foreach pin $loads {
        set latest [expr {max($latest, [arrival $pin])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $out [format "%-36s %-9s %-14s %8.1f %6d %9.1f %9.1f" [$net getName] $clock $rule \
        [expr {double($total) / $dbu}] [llength $loads] [expr {$latest - $start}] $slew]
}
close $out
puts "clock tree report: [llength $nets] clock nets, [llength $tiles] tiles, [llength $memories] memories at $::env(CORNER)"
