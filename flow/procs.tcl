# The scan flop with the same drive and threshold as a plain flop, or "" for any other master.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan flop for [$master getName]"
    }
    return $twin
}

# Names of the signal ports that match any of the glob patterns.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Instances of a master, in name order.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Width and height of a master in microns.
proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
