# SCAN ENABLE TREE
# The scan enable and the test mode reach every register or clock gate of the top and every tile.
# Once global placement has put them, each net's loads are taken in squares of the core, and a
# buffer at the centre of each square drives them, so that repair only has the net between the
# squares left to buffer. A tile's pin counts where it stands on the tile's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach enable_port $scan_enable_ports {
    set enable_net [[$block findBTerm $enable_port] getNet]
    set loads {}
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
            }
        } else {
            lassign [$inst getLocation] x y
        }
        lappend loads [list $x $y $iterm]
    }

    set square [expr {round($scan_enable_square * $dbu)}]
    set groups [dict create]
    foreach load $loads {
        lassign $load x y
        dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $load
    }

    # Squares with more loads than one buffer may drive are split into slices along x.
    set buffers {}
    dict for {key members} $groups {
        set members [lsort -integer -index 0 $members]
        set slices [expr {int(ceil(double([llength $members]) / $scan_enable_fanout))}]
        set size [expr {int(ceil(double([llength $members]) / $slices))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set slice [lrange $members $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach member $slice {
                lassign $member x y iterm
                incr sum_x $x
                incr sum_y $y
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set inst [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
                -buffer_name planned_$enable_port -net_name planned_$enable_port]
            $inst setLocation [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]
            $inst setPlacementStatus PLACED
            lappend buffers $inst
        }
    }
    puts "$enable_port tree: [llength $loads] loads in [dict size $groups] squares of $scan_enable_square um,\
        [llength $buffers] buffers ($scan_enable_buffer)"
}
