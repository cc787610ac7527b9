source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/procs.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The input port that a clock net comes from, through buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no source"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
        }
        set net [$input getNet]
    }
    error "clock net [$net getName] is buffered more than 32 deep"
}

# The driver of a net, or NULL.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The input port or the cell pin that drives a net through buffers.
proc net_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Removes a tie cell that drives nothing any more, with its net.
proc drop_unloaded_tie {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Moves an input pin from its constant to a chain net.
proc connect_chain {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        drop_unloaded_tie $old
    }
    $iterm connect $net
}

# The output net of a cell pin, made if the pin is open.
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The centre of a pin in database units.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Manhattan distance between two points in database units.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walks a cluster from the current point, each step to the nearest element left.
proc nearest_walk {points} {
    global walk_point
    set path {}
    while {[llength $points]} {
        lassign $walk_point from_x from_y
        set best 0
        set best_distance {}
        set position 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $from_x) + abs([lindex $point 1] - $from_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set point [lindex $points $best]
        set points [lreplace $points $best $best]
        lappend path [lindex $point 2]
        set walk_point [lrange $point 0 1]
    }
    return $path
}

# Mean x and y of points.
proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {double($sum_x) / [llength $points]}] [expr {double($sum_y) / [llength $points]}]
}

# Orders points {x y key} in clusters of at most size. A group is cut across its longer side into
# two parts that hold whole shares of clusters, the part nearer the current point is walked first,
# and each cluster is walked from the current point. Clusters of one part are then visited before
# the walk moves on, as the tree builder's upper levels join neighbouring leaves.
proc cluster_walk {points size} {
    global walk_point
    set count [llength $points]
    if {$count <= $size} {
        return [nearest_walk $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set clusters [expr {($count + $size - 1) / $size}]
    set cut [expr {($clusters / 2) * $count / $clusters}]
    set first [lrange $sorted 0 [expr {$cut - 1}]]
    set second [lrange $sorted $cut end]
    lassign $walk_point from_x from_y
    lassign [centroid $first] first_x first_y
    lassign [centroid $second] second_x second_y
    if {abs($second_x - $from_x) + abs($second_y - $from_y) < abs($first_x - $from_x) + abs($first_y - $from_y)} {
        lassign [list $second $first] first second
    }
    concat [cluster_walk $first $size] [cluster_walk $second $size]
}

# Points grouped by the net at their flops' clock pin, since the tree builder puts the flops behind
# each clock gate into leaves of their own. The nearest group is walked first, in clusters.
proc gate_walk {points elements} {
    global walk_point scan_cluster_flops
    set gate_groups [dict create]
    foreach point $points {
        dict lappend gate_groups [[dict get [lindex $elements [lindex $point 2]] clock_net] getName] $point
    }
    set path {}
    while {[dict size $gate_groups]} {
        set nearest {}
        foreach name [lsort -dictionary [dict keys $gate_groups]] {
            set distance [distance $walk_point [centroid [dict get $gate_groups $name]]]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
        lappend path {*}[cluster_walk [dict get $gate_groups $nearest] $scan_cluster_flops]
        dict unset gate_groups $nearest
    }
    return $path
}

# Points walked down a trial tree: at each net the flops on it from the current point, then its
# branches, nearest first.
proc branch_walk {net} {
    global walk_point branch_points branch_children branch_sums
    set path {}
    if {[dict exists $branch_points $net]} {
        set path [nearest_walk [dict get $branch_points $net]]
    }
    if {![dict exists $branch_children $net]} {
        return $path
    }
    set left [dict keys [dict get $branch_children $net]]
    while {[llength $left]} {
        set nearest {}
        set position 0
        foreach child $left {
            lassign [dict get $branch_sums $child] sum_x sum_y count
            set distance [distance $walk_point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $position
                set nearest_distance $distance
            }
            incr position
        }
        lappend path {*}[branch_walk [lindex $left $nearest]]
        set left [lreplace $left $nearest $nearest]
    }
    return $path
}

# Points walked down the branches of a trial tree, from the clock port.
proc tree_walk {points elements} {
    global branches branch_points branch_children branch_sums
    set branch_points [dict create]
    set branch_children [dict create]
    set branch_sums [dict create]
    set roots {}
    foreach point $points {
        set label [[dict get [lindex $elements [lindex $point 2]] inst] getName]
        if {![dict exists $branches $label]} {
            error "$label is not in the trial tree"
        }
        set branch [dict get $branches $label]
        dict lappend branch_points [lindex $branch 0] $point
        lassign $point x y
        foreach net $branch {
            if {[dict exists $branch_sums $net]} {
                lassign [dict get $branch_sums $net] sum_x sum_y count
                dict set branch_sums $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
            } else {
                dict set branch_sums $net [list [expr {double($x)}] [expr {double($y)}] 1]
            }
        }
        foreach child [lrange $branch 0 end-1] parent [lrange $branch 1 end] {
            dict set branch_children $parent $child 1
        }
        if {[lindex $branch end] ni $roots} {
            lappend roots [lindex $branch end]
        }
    }
    set path {}
    foreach root $roots {
        lappend path {*}[branch_walk $root]
    }
    return $path
}

# Units in chain order that are entered from their port. The run of units at either end that share
# the end unit's leaf is scanned for the flop whose clock arrives first in the trial tree, and the
# chain is entered there. That run is then walked nearest first from the entry flop and still ends on
# the unit that joins the rest of the chain.
proc early_entry {chain_units} {
    global arrivals walk_point
    set best {}
    foreach end {start end} {
        set units [expr {$end eq "start" ? $chain_units : [lreverse $chain_units]}]
        set leaf [unit_leaf [lindex $units 0]]
        set run {}
        foreach unit $units {
            if {[unit_leaf $unit] ne $leaf} {
                break
            }
            lappend run $unit
        }
        set position 0
        foreach unit $run {
            set arrival [dict get $arrivals [dict get [lindex $unit 0] label]]
            if {$best eq "" || $arrival < [lindex $best 0]} {
                set best [list $arrival $end $position [llength $run]]
            }
            incr position
        }
    }
    lassign $best arrival end position length
    set units [expr {$end eq "start" ? $chain_units : [lreverse $chain_units]}]
    set run [lrange $units 0 [expr {$length - 1}]]
    set entry [lindex $run $position]
    set others [lreplace $run $position $position]
    set junction {}
    if {$position != $length - 1} {
        set junction [list [lindex $others end]]
        set others [lrange $others 0 end-1]
    }
    set walk_point [pin_xy [dict get [lindex $entry 0] input]]
    set points {}
    set index 0
    foreach unit $others {
        lappend points [concat [pin_xy [dict get [lindex $unit 0] input]] $index]
        incr index
    }
    set ordered [list $entry]
    foreach index [nearest_walk $points] {
        lappend ordered [lindex $others $index]
    }
    concat $ordered $junction [lrange $units $length end]
}

# The trial tree's leaf of a unit's first flop.
proc unit_leaf {unit} {
    global branches
    lindex [dict get $branches [dict get [lindex $unit 0] label]] 0
}

# The band of a point at the top.
proc band_of {x y} {
    global array_box band_order
    if {$band_order eq "core"} {
        return core
    }
    lassign $array_box x_min y_min x_max y_max
    if {$x < $x_min} {
        return west
    } elseif {$x > $x_max} {
        return east
    } elseif {$y < $y_min} {
        return south
    } elseif {$y > $y_max} {
        return north
    }
    return channel
}

# CHAIN ELEMENTS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} {
        continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [dict create inst $inst input $scan_input clock_net $clock_net \
        clock [clock_root $clock_net] \
        output [output_net [$inst findITerm QN] "[$inst getName]_scan"] output_pin [$inst findITerm QN] flops 1 label [$inst getName]]
}

# A synchronizer's second stage is taken out of the placement order and put right behind its first.
set first_stages [dict create]
foreach element $flops {
    if {[string match *stage1_q* [dict get $element label]]} {
        dict set first_stages [string map {stage1_q stage2_q} [dict get $element label]] [dict get $element label]
    }
}
set second_stages [dict create]
set placed_flops {}
foreach element $flops {
    if {[dict exists $first_stages [dict get $element label]]} {
        dict set second_stages [dict get $first_stages [dict get $element label]] $element
    } else {
        lappend placed_flops $element
    }
}
if {[dict size $second_stages] != [dict size $first_stages]} {
    error "[dict size $first_stages] synchronizer first stages but [dict size $second_stages] second stages"
}

set chain_count [llength [ports_matching {scan_in*}]]
set block_chains {}
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
    set inst [lindex $inst 1]
    if {![[$inst getMaster] isBlock] || [$inst findITerm scan_in\[0\]] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    for {set index 0} {[$inst findITerm scan_in\[$index\]] ne "NULL"} {incr index} {
        lappend block_chains [dict create inst $inst input [$inst findITerm scan_in\[$index\]] \
            clock_net $clock_net clock [clock_root $clock_net] \
            output [output_net [$inst findITerm scan_out\[$index\]] "[$inst getName]_scan_out_$index"] \
            output_pin [$inst findITerm scan_out\[$index\]] \
            flops 0 label "[$inst getName]:$index"]
    }
}
if {[llength $block_chains] % $chain_count} {
    error "[llength $block_chains] block chains do not share out over $chain_count chains"
}
set blocks_per_chain [expr {[llength $block_chains] / $chain_count}]

# BANDS
# At the top the flops lie in bands around the tile array and in the channel between its two rows.
# The order takes the bands one after another, each next to the one before, so that a chain's run
# of flops changes band at most once. A level without tiles is one band.
set tile_boxes [lmap element $block_chains {[dict get $element inst] getBBox}]
if {[llength $tile_boxes]} {
    set array_box [list [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]] \
        [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]]
    set band_order {north west channel east south}
} else {
    set band_order {core}
}

# ORDER
# Flops are grouped by clock, the largest group first, so that few chains change clock and the
# chains leave the blocks in the main clock. Within a clock and band the walk follows the branches
# of a trial tree, which the stitch stage builds on a first stitch of the same placement. The tree
# builder forms its leaves mostly from the placement, which stitching leaves as it is, so the real
# tree keeps most of the trial's leaves. The first stitch, without a trial tree, walks the flops in
# clusters of about the tree's leaf size (scan_cluster_flops). A synchronizer's two stages form one
# unit, so the first stage feeds its own second stage and nothing else, and no chain ends between
# them.
source $::env(FLOW_DIR)/$::env(DESIGN)$::env(GRADE_SUFFIX)_settings.tcl
set branches [dict create]
set arrivals [dict create]
if {[info exists ::env(TREE)] && $::env(TREE) ne ""} {
    set tree_file [open $::env(TREE)]
    while {[gets $tree_file line] >= 0} {
        set words [split $line]
        if {[llength $words] < 3 || ![string is double -strict [lindex $words 1]]} {
            error "$::env(TREE): no clock arrival and branch in: $line"
        }
        dict set arrivals [lindex $words 0] [lindex $words 1]
        dict set branches [lindex $words 0] [lrange $words 2 end]
    }
    close $tree_file
    if {![dict size $branches]} {
        error "$::env(TREE) holds no branches"
    }
}

set first_blocks [lrange $block_chains 0 [expr {$blocks_per_chain - 1}]]
if {[llength $first_blocks]} {
    set walk_point [pin_xy [dict get [lindex $first_blocks end] output_pin]]
} else {
    set walk_point [lrange [[$block findBTerm scan_in\[0\]] getFirstPinLocation] 1 2]
}
set groups {}
foreach clock [lsort -unique [lmap element $placed_flops {dict get $element clock}]] {
    set group [lmap element $placed_flops {expr {[dict get $element clock] eq $clock ? $element : [continue]}}]
    lappend groups [list [llength $group] $group]
}
set units {}
foreach group [lsort -integer -decreasing -index 0 $groups] {
    set elements [lindex $group 1]
    set points {}
    set index 0
    foreach element $elements {
        lassign [[dict get $element inst] getLocation] x y
        dict lappend points [band_of $x $y] [list $x $y $index]
        incr index
    }
    foreach band $band_order {
        if {![dict exists $points $band]} {
            continue
        }
        if {[dict size $branches]} {
            set path [tree_walk [dict get $points $band] $elements]
        } else {
            set path [gate_walk [dict get $points $band] $elements]
        }
        foreach index $path {
            set element [dict replace [lindex $elements $index] band $band]
            if {[dict exists $second_stages [dict get $element label]]} {
                lappend units [list $element [dict replace [dict get $second_stages [dict get $element label]] band $band]]
            } else {
                lappend units [list $element]
            }
        }
    }
}
puts "scan order: [llength $units] units, walked [expr {[dict size $branches] ? "down the trial tree" : "in clusters of up to $scan_cluster_flops flops"}]"

# STITCH
# The RTL already joins each chain's block chains, from its scan_in port, so those joins are only
# checked. The chain then takes an equal share of the flops, entered from the end nearer the last
# block's scan output unless that would add a clock change. A chain without blocks is entered at
# the flop that the trial tree clocks first instead. A lockup latch, open while the launching clock
# is low, sits wherever the clock changes along a chain.
set report [open [file rootname $::env(OUT)].chains w]
puts $report "# chain flops lockups wire_um blocks"
set dbu [$block getDbUnitsPerMicron]
set flop_count [llength $flops]
set start 0
set unit_index 0
set lockups {}
set ordered {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_units {}
    while {$start < ($chain + 1) * $flop_count / $chain_count && $unit_index < [llength $units]} {
        lappend chain_units [lindex $units $unit_index]
        incr start [llength [lindex $units $unit_index]]
        incr unit_index
    }
    set input_port [$block findBTerm scan_in\[$chain\]]
    set blocks [lrange $block_chains [expr {$chain * $blocks_per_chain}] [expr {($chain + 1) * $blocks_per_chain - 1}]]
    set net [$input_port getNet]
    set previous {}
    foreach element $blocks {
        set source [expr {$previous eq "" ? [$input_port getName] :
            "[[dict get $previous inst] getName]/[[[dict get $previous output_pin] getMTerm] getName]"}]
        if {[net_source [[dict get $element input] getNet]] ne $source} {
            error "[dict get $element label] is not joined to $source in the netlist"
        }
        set net [dict get $element output]
        set previous $element
    }
    set entry_xy [expr {$previous eq "" ? [lrange [$input_port getFirstPinLocation] 1 2] : [pin_xy [dict get $previous output_pin]]}]
    set elements [concat {*}$chain_units]
    set clocks [lsort -unique [lmap element $elements {dict get $element clock}]]

    # A chain entered straight from its port takes the port's data at the mean clock arrival, so
    # its first flop needs hold padding for every ps that its clock comes later. With a trial tree
    # such a chain is entered at the flop that the tree clocks first.
    if {[llength $clocks] == 1 && [llength $elements] > 1 && $previous eq "" && [dict size $arrivals]} {
        set chain_units [early_entry $chain_units]
        set elements [concat {*}$chain_units]
        set first [dict get [lindex $elements 0] label]
        puts "chain $chain: entered at $first, clock arrival [dict get $arrivals $first] ps at the fast corner"
    } elseif {[llength $clocks] == 1 && [llength $elements] > 1 &&
            [distance $entry_xy [pin_xy [dict get [lindex $elements end] input]]] <
            [distance $entry_xy [pin_xy [dict get [lindex $elements 0] input]]]} {
        set elements [concat {*}[lreverse $chain_units]]
    }
    set runs {}
    foreach element $elements {
        if {[lindex $runs end] ne [dict get $element band]} {
            lappend runs [dict get $element band]
        }
    }
    if {[llength $runs] > 2} {
        error "chain $chain runs through the bands [join $runs {, }]"
    }
    puts "chain $chain: [join $runs { to }]"
    lappend ordered {*}$elements
    set chain_lockups 0
    set wire 0
    foreach element $elements {
        if {$previous ne "" && [dict get $previous clock] ne [dict get $element clock]} {
            set name scan_lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [dict get $previous clock_net]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lassign [[dict get $previous inst] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend lockups "$name ([dict get $previous clock] to [dict get $element clock])"
            incr chain_lockups
        }
        connect_chain [dict get $element input] $net
        if {$previous ne ""} {
            incr wire [distance [pin_xy [dict get $previous output_pin]] [pin_xy [dict get $element input]]]
        } else {
            incr wire [distance $entry_xy [pin_xy [dict get $element input]]]
        }
        set net [dict get $element output]
        set previous $element
    }

    # The port keeps its buffer, which now takes the chain instead of a constant. A port tied
    # straight to a constant moves to a net of its own with a new buffer.
    set output_port [$block findBTerm scan_out\[$chain\]]
    set port_net [$output_port getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie_net $port_net
        set port_net [odb::dbNet_create $block scan_out_${chain}_port]
        $output_port connect $port_net
        drop_unloaded_tie $tie_net
        set driver NULL
    }
    if {$driver eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm Y] connect $port_net
        lassign [[dict get $previous inst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver [$buffer findITerm A]
    } elseif {[[$driver getInst] findITerm A] ne "NULL"} {
        set driver [[$driver getInst] findITerm A]
    } else {
        error "scan_out\[$chain\] is driven by [[$driver getInst] getName], which is no buffer or tie"
    }
    connect_chain $driver $net
    puts $report "$chain [llength $elements] $chain_lockups [expr {$wire / $dbu}] [lmap element $blocks {dict get $element label}]"
}
close $report
global_connect

# CHECK
set open 0
foreach element $ordered {
    if {[[dict get $element input] getNet] eq "NULL"} {
        incr open
    }
}
if {$open || [llength $ordered] != $flop_count} {
    error "$open scan inputs left open, [expr {$flop_count - [llength $ordered]}] flops left out"
}

# A first stage may reach its second stage through inverters and buffers, but nothing else.
foreach element $ordered {
    set label [dict get $element label]
    if {![string match *stage1_q* $label]} {
        continue
    }
    set nets [list [dict get $element output]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst getName] eq [string map {stage1_q stage2_q} $label]} {
                continue
            }
            if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
                error "synchronizer stage $label feeds [$inst getName]"
            }
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "scan stitch: $flop_count flops and [llength $block_chains] block chains in $chain_count chains"
puts "lockup latches: [llength $lockups] [join $lockups {, }]"

# REPAIR
# Some chain nets run from a pin on one edge to a flop far inside, so the new nets are buffered as
# the placement stage buffers all others.
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZE
detailed_placement
check_placement -verbose

write_db $::env(OUT)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT)].v
