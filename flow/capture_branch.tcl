proc capture_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# DETACH
# The registers behind the symbol inputs leave the tree builder's tree before it is built.
if {$capture_step eq "detach"} {
    set block [ord::get_db_block]
    set capture_iterms {}
    foreach inst [$block getInsts] {
        foreach pattern $symbol_capture_registers {
            if {[string match $pattern [$inst getName]]} {
                set iterm [$inst findITerm CLK]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "[$inst getName] has no clock pin to detach"
                }
                lappend capture_iterms $iterm
                break
            }
        }
    }
    if {[llength $capture_iterms] != $symbol_capture_count} {
        error "[llength $capture_iterms] symbol capture registers, not $symbol_capture_count"
    }
    foreach iterm $capture_iterms {
        $iterm disconnect
    }
    puts "symbol capture registers taken off the tree: [llength $capture_iterms]"
    return
}

# BRANCH
# One driver and a few leaf buffers beside the registers, hung on the tree net that brings them
# symbol_capture_lead ps ahead of the registers' mean arrival at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin is_register_clock] && [llength $clocks] && [get_full_name $clocks] eq "clk"} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set capture_target [expr {$capture_mean - $symbol_capture_lead}]

# TAPS
# Outputs of the tree's own buffers, with their place and arrival.
set capture_taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
        lappend capture_taps [list [[$inst findITerm Y] getNet] [$inst getLocation] [get_property $pin arrival_max_rise]]
    }
}

# The nearest tap whose arrival lies within 30 ps before latest.
proc capture_tap {taps x y latest} {
    set best NULL
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net location arrival
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$arrival <= $latest && $arrival > $latest - 30 && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no tree net reaches the symbol captures by [format %.1f $latest] ps"
    }
    return $best
}

# LEAVES
# The registers in order of height, dealt into leaves of equal count.
set placed {}
foreach iterm $capture_iterms {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend placed [list $iterm $x $y]
}
set placed [lsort -integer -index 2 $placed]
set per_leaf [expr {int(ceil(double([llength $placed]) / $symbol_capture_leaves))}]
set sum_x 0.0
set sum_y 0.0
foreach entry $placed {
    lassign $entry iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $placed] / $dbu}] [expr {$sum_y / [llength $placed] / $dbu}]]

set capture_net [odb::dbNet_create $block symbol_clock]
$capture_net setSigType CLOCK
foreach entry $placed {
    [lindex $entry 0] connect $capture_net
}
set tap [capture_tap $capture_taps [expr {[lindex $centre 0] * $dbu}] [expr {[lindex $centre 1] * $dbu}] \
    [expr {$capture_target - 60.0}]]

set leaf_buffers {}
for {set first 0} {$first < [llength $placed]} {incr first $per_leaf} {
    set group [lrange $placed $first [expr {$first + $per_leaf - 1}]]
    set x 0.0
    set y 0.0
    foreach entry $group {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
    }
    set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    set pins [lmap entry $group {get_pins [[[lindex $entry 0] getInst] getName]/CLK}]
    lappend leaf_buffers [insert_buffer -buffer_cell $symbol_capture_leaf_buffer -load_pins $pins -location $location \
        -buffer_name symbol_clock_leaf -net_name symbol_clock_leaf]
}
set leaf_pins [lmap buffer $leaf_buffers {get_pins [$buffer getName]/A}]
set driver [insert_buffer -buffer_cell $symbol_capture_driver -load_pins $leaf_pins -location $centre \
    -buffer_name symbol_clock_driver -net_name symbol_clock_driver]
set driver_input [$driver findITerm A]
set branch_net [$driver_input getNet]
$driver_input disconnect
$driver_input connect $tap
if {![llength [$branch_net getITerms]] && ![llength [$branch_net getBTerms]]} {
    odb::dbNet_destroy $branch_net
}
foreach buffer [concat $leaf_buffers [list $driver]] {
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

# The second tap corrects the first by what the branch then takes.
set capture_pins [lmap entry $placed {get_pins [[[lindex $entry 0] getInst] getName]/CLK}]
set branch [expr {[capture_arrival $capture_pins] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
set tap [capture_tap $capture_taps [expr {[lindex $centre 0] * $dbu}] [expr {[lindex $centre 1] * $dbu}] \
    [expr {$capture_target - $branch}]]
$driver_input disconnect
$driver_input connect $tap
estimate_parasitics -placement
puts [format "symbol captures: %d registers on %d leaves from %s, mean arrival %.1f ps, %.1f ps ahead of the registers' %.1f ps" \
    [llength $capture_pins] [llength $leaf_buffers] [$tap getName] [capture_arrival $capture_pins] \
    [expr {$capture_mean - [capture_arrival $capture_pins]}] $capture_mean]
