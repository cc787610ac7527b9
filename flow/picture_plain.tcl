source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN)
set block [ord::get_db_block]

# LAYERS
# The pins' layers and the highest layer of the power straps. The lower straps and the rails
# would cover the cells at this scale.
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set strap_levels {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
                dict set strap_levels [$layer getRoutingLevel] [$layer getName]
            }
        }
    }
}
if {![dict size $pin_layers] || ![dict size $strap_levels]} {
    error "no pins or no power straps in $::env(IN)"
}
set layers [dict keys $pin_layers]
foreach level [lrange [lsort -integer -decreasing [dict keys $strap_levels]] 0 0] {
    lappend layers [dict get $strap_levels $level]
}

# NAMES
# A memory is named by the block that holds it, since its full path does not fit its outline.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst rename [lindex [split [regsub {\.u_macro$} [$inst getName] ""] .] end]
    }
}

# DISPLAY
# Signal nets stay on, so that the block pins get their markers, and their wires are hidden with
# the routing shapes. The power straps are special wires and stay.
set options {}
foreach {control value} {
    "*" false
    "Instances/StdCells/*" true
    "Instances/Macro" true
    "Nets/*" true
    "Shape Types/*" true
    "Shape Types/Routing/*" false
    "Misc/Instances/names" true
} {
    lappend options -display_option [list $control $value]
}
foreach layer [lsort -unique $layers] {
    lappend options -display_option [list "Layers/$layer" true]
}
save_image {*}$options -width $::env(WIDTH) $::env(OUT)
