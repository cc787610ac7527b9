source $::env(FLOW_DIR)/procs.tcl
source $::env(NET_LAYERS_HOOK)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# CORRIDORS
# Corridor c runs up the free rows west of tile column c, and corridor 4 east of the last column.
# Each has a foot beside the lower row's south edge and a crossing with the channel between the rows.
set tiles [instances_of mlse_tile]
set columns [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
set rows [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
    error "planned trees expect the tiles in two rows of four"
}
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set corridor_width [expr {round($tile_channel * $dbu) - 2 * $halo}]
lassign $rows lower_y upper_y
set foot_y [expr {$lower_y - $halo}]
set crossing_y [expr {$lower_y + $tile_height + $halo}]
set corridors {}
foreach x $columns {
    lappend corridors [expr {$x - $halo - $corridor_width}]
}
lappend corridors [expr {[lindex $columns end] + $tile_width + $halo}]

proc tile_at {column row} {
    foreach tile $::tiles {
        set box [$tile getBBox]
        if {[$box xMin] == [lindex $::columns $column] && [$box yMin] == [lindex $::rows $row]} {
            return $tile
        }
    }
    error "no tile in column $column, row $row"
}

# SITES
# Planned cells take free sites in a corridor, row by row from a given height, before any other
# cell is placed, so only taps, end caps and placement blockages stand in their way.
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend site_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $site_rows {
        lassign $row row_y0 row_y1
        if {$row_y0 < [$box yMax] && [$box yMin] < $row_y1} {
            dict lappend occupied $row_y0 [list [$box xMin] [$box xMax]]
        }
    }
}

# A free site for a master between x0 and x1, in the first row at or beyond y going up (or wholly
# below y going down), as {x y orientation}.
proc free_site {x0 x1 y direction width} {
    set candidates [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $::site_rows]
    foreach row $candidates {
        lassign $row row_y row_top row_x0 row_x1 orient pitch
        if {($direction eq "up" && $row_y < $y) || ($direction eq "down" && $row_top > $y)} {
            continue
        }
        set start [expr {max($x0, $row_x0)}]
        set start [expr {$row_x0 + $pitch * int(ceil(double($start - $row_x0) / $pitch))}]
        for {set x $start} {$x + $width <= min($x1, $row_x1)} {incr x $pitch} {
            set clear 1
            foreach span [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}] {
                lassign $span used0 used1
                if {$x < $used1 && $used0 < $x + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
                return [list $x $row_y $orient]
            }
        }
    }
    error "no free site left for a planned buffer from [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um"
}

# BUFFERS
set planned_buffers {}
set planned_nets {}

# A buffer at a fixed site of a corridor that takes the given load pins off their net.
proc planned_buffer {group master corridor y direction loads} {
    set x0 [lindex $::corridors $corridor]
    return [sited_buffer $group $master $x0 [expr {$x0 + $::corridor_width}] $y $direction $loads]
}

proc sited_buffer {group master x0 x1 y direction loads} {
    set width [[[ord::get_db] findMaster $master] getWidth]
    lassign [free_site $x0 $x1 $y $direction $width] x y orient
    set inst [insert_buffer -buffer_cell $master -load_pins $loads -load_pins_on_diff_nets \
        -buffer_name planned_$group -net_name planned_$group]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::planned_buffers $inst
    lappend ::planned_nets [[$inst findITerm Y] getNet]
    return $inst
}

# A buffer that placement puts where it likes, ahead of the given load pins.
proc root_buffer {group master loads} {
    set inst [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name planned_$group -net_name planned_$group]
    lappend ::planned_buffers $inst
    lappend ::planned_nets [[$inst findITerm Y] getNet]
    return $inst
}

proc pin_of {inst name} {
    get_pins "[$inst getName]/$name"
}

proc tile_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile" && [$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# CONSTANTS
# One net to all eight tiles' west edges. A buffer at the foot of each of the four corridors drives
# the lower and then the upper tile of its column. The bus's own output inverter drives the two
# inner feet, sized up and fixed in the south band midway between them, and each inner foot drives
# the outer foot on its side as well. A trunk from the middle to the outer feet, 150 um of wire,
# left 341 ps of slew at the far foot (320 ps at most).
set middle [expr {([lindex $corridors 0] + [lindex $corridors 3] + $corridor_width) / 2}]
set root_x0 [expr {$middle - $corridor_width}]
set root_x1 [expr {$middle + $corridor_width}]
set root_master [[ord::get_db] findMaster $planned_root_inverter]
set planned_roots {}
foreach pin $planned_constant_pins {
    foreach iterm [[tile_at 0 0] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pin $name]} {
            continue
        }
        set net [$iterm getNet]
        set root [[$net getFirstOutput] getInst]
        if {[llength [tile_pins $net]] != 8 || ![string match INV* [[$root getMaster] getName]]} {
            error "[$net getName] at u_tile*/$name is not one inverter's net to all eight tiles"
        }
        set group [regsub {\[.*} $name ""]
        foreach column {1 0 2 3} outer {0 -1 3 -1} {
            set loads {}
            foreach load_column [concat $column [expr {$outer >= 0 ? $outer : {}}]] {
                lappend loads [pin_of [tile_at $load_column 0] $name] [pin_of [tile_at $load_column 1] $name]
            }
            set master [expr {$outer >= 0 ? $planned_inner_buffer : $planned_column_buffer}]
            planned_buffer $group $master $column $foot_y up $loads
        }
        $root swapMaster $root_master
        lassign [free_site $root_x0 $root_x1 $foot_y down [$root_master getWidth]] x y orient
        $root setOrient $orient
        $root setLocation $x $y
        $root setPlacementStatus FIRM
        lappend planned_roots $root
        lappend planned_nets $net
    }
}

# SOUTH BAND TO EACH TILE
# Nets with one load on a tile, from the south band: one buffer at the foot of the corridor on the
# pin's side.
foreach {pin side} $planned_single_pins {
    for {set column 0} {$column < 4} {incr column} {
        for {set row 0} {$row < 2} {incr row} {
            set tile [tile_at $column $row]
            set corridor [expr {$side eq "west" ? $column : $column + 1}]
            planned_buffer $pin $planned_single_buffer $corridor $foot_y up [list [pin_of $tile $pin]]
        }
    }
}

# TILE OUTPUTS TO THE SOUTH BAND
# The tiles' east-edge outputs go down the corridor east of them: one buffer takes every load, at
# the crossing below an upper tile and at the foot below a lower one. Their loads are the capture's
# gates, which placement puts where it likes, so the net behind the buffer is left to repair.
set handoff_nets {}
foreach {row y outputs} [list 1 $upper_y $planned_upper_outputs 0 $foot_y $planned_lower_outputs] {
    set direction [expr {$row ? "down" : "up"}]
    foreach {pin master} $outputs {
        for {set column 0} {$column < 4} {incr column} {
            set tile [tile_at $column $row]
            foreach iterm [$tile getITerms] {
                if {![string match $pin [[$iterm getMTerm] getName]]} {
                    continue
                }
                set net [$iterm getNet]
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                    }
                }
                set inst [planned_buffer [regsub {[[*].*} $pin ""] $master [expr {$column + 1}] $y $direction $loads]
                set planned_nets [lreplace $planned_nets end end [[$inst findITerm A] getNet]]
                lappend handoff_nets [[$inst findITerm Y] getNet]
            }
        }
    }
}

# STEP
# The step fans out from one register to a register behind each tile's step pin and one in each
# band. The upper tiles' registers sit in the middle channel and the lower tiles' in the south band,
# so a buffer at two crossings serves the upper row and one at the middle foot the lower row.
proc register_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst [[$net getFirstOutput] getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no register behind [[$iterm getInst] getName]/step"
}

set step_branches [list [list 1 $crossing_y up] [list 3 $crossing_y up] [list 2 $foot_y down]]
set step_loads {{} {} {}}
set step_net ""
for {set column 0} {$column < 4} {incr column} {
    for {set row 0} {$row < 2} {incr row} {
        set register [register_behind [[tile_at $column $row] findITerm step]]
        set net [[$register findITerm D] getNet]
        if {$step_net ne "" && $net ne $step_net} {
            error "the tiles' step registers are fed from different nets"
        }
        set step_net $net
        set branch [expr {$row == 0 ? 2 : $column / 2}]
        lset step_loads $branch [concat [lindex $step_loads $branch] [list [$register findITerm D]]]
    }
}
foreach iterm [$step_net getITerms] {
    foreach {pattern branch} $planned_step_bands {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
            lset step_loads $branch [concat [lindex $step_loads $branch] [list $iterm]]
        }
    }
}
set branch_inputs {}
set branch_buffers {}
foreach branch $step_branches loads $step_loads {
    lassign $branch corridor y direction
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [planned_buffer step $planned_step_buffer $corridor $y $direction $pins]
    lappend branch_buffers $buffer
    lappend branch_inputs [pin_of $buffer A]
}

# The root stands where the south branch's corridor meets the channel between the tile rows. Left
# to placement, it followed the step logic into the west band, and its 300 um trunk broke the slew
# limit at the far branch (406 ps against 320 ps).
set root [root_buffer step $planned_step_buffer $branch_inputs]
if {[info exists planned_step_root_fixed]} {
    lassign [[lindex $branch_buffers 2] getLocation] root_x
    lassign [[lindex $branch_buffers 0] getLocation] - root_y
    $root setOrient [[lindex $branch_buffers 0] getOrient]
    $root setLocation $root_x $root_y
    $root setPlacementStatus FIRM
}

# RESET INPUT
# The reset input's loads, the synchronizer's first stage and its test-mode bypass, stand beside its
# pin. Placement would draw them toward the far loads of the synchronized reset, and the input's
# path to them is held within a period less the clock tree's latency.
set pinned {}
foreach port $planned_pin_loads {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x0 [expr {max([$pin_box xMin], [$core xMin])}]
    set y [expr {max([$pin_box yMin], [$core yMin])}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set master [$inst getMaster]
        lassign [free_site $x0 [expr {$x0 + $corridor_width}] $y up [$master getWidth]] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend pinned $inst
    }
}

# KEEP REPAIRS OFF
# No repair buffers, sizes or removes what was planned. The planned nets share M4 to M7 with the
# clock: its trunk and branch nets carry clock_spaced, which holds a free track beside them against
# these nets too. A spaced rule of their own would hold off the leaf nets as well, but it made
# detailed routing take twenty minutes instead of two.
foreach net $planned_nets {
    route_on_layers $planned_tree_layers [get_nets [$net getName]]
    $net setDoNotTouch 1
}
foreach net $handoff_nets {
    route_on_layers $planned_tree_layers [get_nets [$net getName]]
}
foreach inst [concat $planned_buffers $planned_roots] {
    $inst setDoNotTouch 1
}
set counts [dict create]
foreach inst $planned_buffers {
    dict incr counts [regsub {\d+$} [$inst getName] ""]
}
puts "planned trees: [llength $planned_buffers] buffers ([join [lmap {name count} $counts {expr {"$count $name"}}] {, }]),\
    [llength $planned_roots] roots sized to $planned_root_inverter, [llength $planned_nets] nets on $planned_tree_layers,\
    [llength $pinned] cells beside [join $planned_pin_loads {, }]"
