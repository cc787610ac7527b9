# FLAT DESIGN
# The top and every copy of the block are linked as one netlist from Liberty alone, with no LEF.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# Each copy of the block reads the block's own file under its instance path.
set placements [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $::env(BLOCK)" *] {get_full_name $cell}]]
if {$placements ne [lsort -dictionary $::env(PLACEMENTS)]} {
    error "the copies of $::env(BLOCK) are {$placements}, not {$::env(PLACEMENTS)}"
}
foreach placement $placements {
    if {![llength [get_cells -quiet $placement/*]]} {
        error "$placement is empty: the netlist of $::env(BLOCK) was not read"
    }
    read_spef -path $placement $::env(BLOCK_SPEF)
}
read_spef $::env(TOP_SPEF)

# A loaded net without parasitics would be timed as an ideal wire, so every one must be annotated.
# Nets from tie cells carry constants and are left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        if {[string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    puts [join [lrange $bare 0 9] \n]
    error "[llength $bare] loaded nets have no parasitics"
}
puts "parasitics: every loaded net annotated in [llength $placements] copies of $::env(BLOCK) and the top"

# CONSTRAINTS
# The SDC propagates the clocks once it is told that the tree is built. The mode is func unless
# MODE names another.
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set ::SIGNOFF_MODE $::env(MODE)
} else {
    set ::SIGNOFF_MODE func
}
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
