# CHECKS
# The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or
# a cell whose supply pin is open. Scan inputs stay open until the chains are stitched, so their SI
# pins are the only endpoints allowed to lack a constraint.

proc check_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $text]
    if {[llength $unmatched]} {
        puts [join $unmatched \n]
        error "[llength $unmatched] constraints match nothing"
    }
    puts "constraints: every object matched"
}

proc check_endpoints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set findings {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "*/SI" $line] || [string match {*/scan_in\[*\]} $line] ||
                [string match "Warning: There *unconstrained endpoints." $line]} {
            continue
        }
        lappend findings $line
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 20] \n]
        error "[llength $findings] lines of unconstrained endpoints, unclocked registers or loops"
    }
    puts "endpoints: every endpoint constrained (scan inputs of flops and blocks aside)"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed inside the core, none overlapping"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are open"
    }
    puts "supplies: every supply pin connected"
}
