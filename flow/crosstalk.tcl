# DESIGN
set level $::env(LEVEL)
if {$level eq "flat"} {
    source $::env(FLOW_DIR)/flat_design.tcl
} else {
    set ::SIGNOFF_MODE $::env(MODE)
    source $::env(FLOW_DIR)/kit.tcl
    read_db $::env(IN)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)

    # The test of flat_design.tcl: every loaded net must have parasitics, tie cells aside.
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
        error "[llength $bare] loaded nets have no parasitics in $::env(SPEF)"
    }
    puts "parasitics: every loaded net of $::env(DESIGN) annotated"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Setup is timed at the slow corner on late edges, hold at the fast one on early edges.
set delay [dict get {setup max hold min} $::env(CHECK)]
set edge [dict get {setup late hold early} $::env(CHECK)]

proc worst_paths {count} {
    find_timing_paths -path_delay $::delay -sort_by_slack -group_path_count $count -endpoint_path_count 1
}

proc path_text {path} {
    format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc summary {} {
    set paths [worst_paths 1]
    if {![llength $paths]} {
        error "no $::env(CHECK) path in $::env(DESIGN)"
    }
    with_output_to_variable tns { report_tns -$::delay -digits 1 }
    list [get_property [lindex $paths 0] slack] [lindex $tns end] [path_text [lindex $paths 0]]
}

proc write_header {out} {
    puts $out "$::env(CHECK) at $::env(CORNER) in $::env(MODE), $::level ($::env(DESIGN)), clocks propagated"
}

# Hold checks take back the common part of their two clock paths, also where late and early
# parasitics differ.
set sta_crpr_enabled 1

# CLASSIC BOUND
# Every coupling counts as ground capacitance, twice on late edges and not at all on early ones,
# on data and clock paths alike, and nothing else is added.
if {$::env(BOUND) eq "classic"} {
    if {$level eq "flat"} {
        foreach placement $placements {
            read_spef -path $placement -max -coupling_reduction_factor 2 $::env(BLOCK_SPEF)
            read_spef -path $placement -min -coupling_reduction_factor 0 $::env(BLOCK_SPEF)
        }
        read_spef -max -coupling_reduction_factor 2 $::env(TOP_SPEF)
        read_spef -min -coupling_reduction_factor 0 $::env(TOP_SPEF)
    } else {
        read_spef -max -coupling_reduction_factor 2 $::env(SPEF)
        read_spef -min -coupling_reduction_factor 0 $::env(SPEF)
    }
    lassign [summary] slack tns path
    set out [open $::env(OUT) w]
    write_header $out
    if {$level eq "flat"} {
        puts $out "coupling: classic bound, $::env(BLOCK_SPEF) in each copy and $::env(TOP_SPEF)"
    } else {
        puts $out "coupling: classic bound, $::env(SPEF)"
    }
    puts $out [format "%-28s %9s" "" classic]
    puts $out [format "%-28s %9.1f" "worst slack (ps)" $slack]
    puts $out [format "%-28s %9.1f" "total negative slack (ps)" $tns]
    puts $out "worst path, classic:  $path"
    puts $out "ten worst endpoints under the classic bound (slack, path):"
    foreach path [lrange [worst_paths 10] 0 9] {
        puts $out [format "  %8.1f  %s" [get_property $path slack] [path_text $path]]
    }
    close $out
    puts "$::env(CHECK) under the classic bound: [format %.1f $slack] ps"
    exit
}

# NETS
# Each net is named by its driver's net and made of the nets of its driver and loads, which differ
# only where it crosses a block's pins in the flat design.
set drivers [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0"]
foreach port [get_ports -filter "direction == input"] {
    lappend drivers $port
    set input_port($port) 1
}
set nets {}
foreach driver $drivers {
    set name [get_full_name $driver]
    set loads {}
    foreach pin [get_fanout -from $driver -pin_levels 1 -trace_arcs all] {
        if {[get_full_name $pin] eq $name} {
            continue
        }
        if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        continue
    }
    set inputs {}
    foreach timing_edge [get_timing_edges -to $driver] {
        set from [get_property $timing_edge from_pin]
        if {$from ni $inputs} {
            lappend inputs $from
        }
    }
    lappend nets [list $driver $loads $inputs]
}
if {![llength $nets]} {
    error "no driven net in $::env(DESIGN)"
}
set pins {}
foreach net $nets {
    lassign $net driver loads inputs
    lappend pins $driver {*}$loads {*}$inputs
}
set pins [lsort -unique $pins]

# Untimed pins read INF or NaN, and are kept out as an empty arrival.
proc timed {value} {
    expr {[string is double -strict $value] && ![regexp -nocase {nan|inf} $value] ? $value : ""}
}

proc record {name} {
    upvar #0 $name arrivals
    foreach pin $::pins {
        set arrivals($pin) [timed [get_property $pin arrival_$::delay]]
    }
}

proc shift {name pins} {
    upvar #0 $name after ::plain before
    set moved {}
    foreach pin $pins {
        if {$after($pin) ne "" && $before($pin) ne ""} {
            lappend moved [list $pin [expr {$after($pin) - $before($pin)}]]
        }
    }
    return $moved
}

# Change of a stage: the shift at its worst load less the shift at the driver's latest (late) or
# earliest (early) input.
proc stage {name driver loads inputs} {
    upvar #0 $name after ::plain before
    set order [expr {$::edge eq "late" ? "-decreasing" : "-increasing"}]
    set moved [shift $name $loads]
    if {![llength $moved]} {
        return {}
    }
    lassign [lindex [lsort -real $order -index 1 $moved] 0] load load_shift
    set input_shift 0.0
    set timed {}
    foreach pin $inputs {
        if {$before($pin) ne "" && $after($pin) ne ""} {
            lappend timed $pin
        }
    }
    if {[llength $timed]} {
        set pick [expr {$::edge eq "late" ? "max" : "min"}]
        set now [tcl::mathfunc::$pick {*}[lmap pin $timed {set after($pin)}]]
        set was [tcl::mathfunc::$pick {*}[lmap pin $timed {set before($pin)}]]
        set input_shift [expr {$now - $was}]
    }
    list $load $load_shift $input_shift [expr {$load_shift - $input_shift}]
}

# PLAIN TIMING
lassign [summary] plain_slack plain_tns plain_path
record plain
array set plain_slack_at {}
foreach pin [get_pins -hierarchical -filter "direction == input && is_hierarchical == 0"] {
    set plain_slack_at([get_full_name $pin]) [get_property $pin slack_$delay]
}
foreach port [get_ports -filter "direction == output"] {
    set plain_slack_at([get_full_name $port]) [get_property $port slack_$delay]
}
puts "plain $::env(CHECK): [format %.1f $plain_slack] ps, $plain_path"

# CHECK MARGINS
# The crosstalk terms also tighten setup and hold checks, by amounts that depend on the layout and
# that no SDF carries. The margin at an endpoint is the part of its change of slack that the change
# of its arrival does not explain, positive where the check got tighter.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1 || is_memory == 1"]
if {[llength $gates]} {
    set endpoints [concat $endpoints [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]]
}
foreach pin $endpoints {
    set endpoint([get_full_name $pin]) $pin
}

proc endpoint_times {name} {
    upvar #0 $name times
    foreach {full pin} [array get ::endpoint] {
        set times($full) [list [get_property $pin slack_$::delay] [get_property $pin arrival_$::delay]]
    }
}

proc margin {before after} {
    lassign $before slack arrival
    lassign $after new_slack new_arrival
    foreach value [list $slack $arrival $new_slack $new_arrival] {
        if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
            return ""
        }
    }
    set moved [expr {$new_arrival - $arrival}]
    expr {$::delay eq "max" ? $slack - $new_slack - $moved : $moved - ($new_slack - $slack)}
}
endpoint_times plain_ends

# CLOCK NETS BY COUPLING FACTOR
# The router's timer moves no clock edge for its neighbours, so the clock nets are timed again with
# the couplings of all of them doubled for late edges and dropped for early ones, the bounds for
# neighbours that switch against them or with them, and then set back. Data nets keep their
# extracted couplings.
set clock_nets {}
foreach net $nets {
    lassign $net driver
    if {[get_property $driver clocks] ne ""} {
        lappend clock_nets $net
    }
}
set clock_factor [dict get {late 2 early 0} $edge]

# CLOCK SINKS
# Register clock pins, which include the memories' and, at the top, the tiles', and the clock
# gates' clock pins. A sink is judged by the worse of its two edges, so that latches and
# falling-edge registers need no case of their own.
array set sink {}
foreach pin [all_registers -clock_pins] {
    set sink([get_full_name $pin]) $pin
}
if {[llength $gates]} {
    foreach pin [get_pins -of_objects $gates -filter "direction == input && is_clock == 1"] {
        set sink([get_full_name $pin]) $pin
    }
}
if {![array size sink]} {
    error "no clock sink in $::env(DESIGN)"
}
set clock_pins {}
array set feeding {}
foreach net $clock_nets {
    lassign $net driver loads inputs
    lappend clock_pins $driver {*}$loads {*}$inputs
    foreach load $loads {
        set feeding([get_full_name $load]) [list $driver $inputs]
    }
}
set clock_pins [lsort -unique [concat $clock_pins [lmap {name pin} [array get sink] {set pin}]]]

proc record_edges {name} {
    upvar #0 $name arrivals
    foreach pin $::clock_pins {
        foreach transition {rise fall} {
            set arrivals($pin,$transition) [timed [get_property $pin arrival_${::delay}_$transition]]
        }
    }
}

proc edge_shift {pin transition} {
    set before $::plain_edges($pin,$transition)
    set after $::bounded_edges($pin,$transition)
    expr {$before ne "" && $after ne "" ? $after - $before : ""}
}

# The stages on the clock path to a sink, each with its share of the sink's shift: the shift at its
# load less the shift at the input of its driver that sets the arrival there.
proc clock_path {pin transition} {
    set stages {}
    set seen {}
    set pick [expr {$::edge eq "late" ? "max" : "min"}]
    while {[info exists ::feeding([get_full_name $pin])] && $pin ni $seen} {
        lappend seen $pin
        lassign $::feeding([get_full_name $pin]) driver inputs
        set from ""
        foreach input $inputs {
            if {[get_property $input clocks] eq ""} {
                continue
            }
            foreach timing_edge [get_timing_edges -from $input -to $driver] {
                switch [get_property $timing_edge sense] {
                    positive_unate { set candidates [list $transition] }
                    negative_unate { set candidates [expr {$transition eq "rise" ? "fall" : "rise"}] }
                    default { set candidates {rise fall} }
                }
                foreach candidate $candidates {
                    set arrival $::plain_edges($input,$candidate)
                    if {$arrival ne "" && ($from eq "" || $arrival == [tcl::mathfunc::$pick $arrival $best])} {
                        lassign [list $input $candidate $arrival] from from_transition best
                    }
                }
            }
        }
        set here [edge_shift $pin $transition]
        set there [expr {$from eq "" ? 0.0 : [edge_shift $from $from_transition]}]
        if {$here eq "" || $there eq ""} {
            break
        }
        lappend stages [list [get_full_name [get_nets -of_objects $driver]] [expr {$here - $there}]]
        if {$from eq ""} {
            break
        }
        lassign [list $from $from_transition] pin transition
    }
    return $stages
}

record_edges plain_edges
if {$level eq "flat"} {
    foreach placement $placements {
        read_spef -path $placement $::env(BLOCK_CLOCK_SPEF)
    }
    read_spef $::env(TOP_CLOCK_SPEF)
    set clock_files [concat [lmap placement $placements {list $placement $::env(BLOCK_CLOCK_SPEF).plain}] \
        [list [list "" $::env(TOP_CLOCK_SPEF).plain]]]
} else {
    set names [lsort -unique [lmap net $clock_nets {get_full_name [get_nets -of_objects [lindex $net 0]]}]]
    set file [open $::env(CLOCK_NETS) w]
    puts $file [join $names \n]
    close $file
    exec $::env(FLOW_PYTHON) $::env(FLOW_DIR)/spef_coupling.py --factor $clock_factor --nets $::env(CLOCK_NETS) \
        $::env(SPEF) $::env(CLOCK_SPEF) >@ stdout
    exec $::env(FLOW_PYTHON) $::env(FLOW_DIR)/spef_coupling.py --factor 1 --nets $::env(CLOCK_NETS) \
        $::env(SPEF) $::env(CLOCK_SPEF).plain >@ stdout
    read_spef $::env(CLOCK_SPEF)
    set clock_files [list [list "" $::env(CLOCK_SPEF).plain]]
}
record bounded
record_edges bounded_edges

# CLOCK NETS IN THE CHECKS
# The clock nets' couplings count twice on late edges and not at all on early ones at once, so a
# check's launching and capturing edges move apart beyond their common path. Its loss of slack
# against the plain timing is bounded.
foreach pair $clock_files {
    lassign $pair placement file
    set where [expr {$placement eq "" ? {} : [list -path $placement]}]
    read_spef {*}$where -max -coupling_reduction_factor 2 $file
    read_spef {*}$where -min -coupling_reduction_factor 0 $file
}
endpoint_times clocked_ends
set clock_loss {}
foreach name [array names endpoint] {
    set before [lindex $plain_ends($name) 0]
    set after [lindex $clocked_ends($name) 0]
    if {[timed $before] eq "" || [timed $after] eq ""} {
        continue
    }
    lappend clock_loss [list $name [expr {$before - $after}] $after]
}
if {![llength $clock_loss]} {
    error "no check of $::env(DESIGN) is timed with the clock nets' couplings"
}
set clock_loss [lsort -real -decreasing -index 1 $clock_loss]
lassign [lindex $clock_loss 0] loss_end loss_value loss_slack
puts [format "clock nets' couplings: %.2f ps lost at %s" $loss_value $loss_end]

# LOSS BY CHECK
# Every endpoint's loss with the startpoint of its worst path under the clock nets' bound, from
# which the verdict sorts the checks into classes.
if {[info exists ::env(CHECKS)]} {
    array set start_of {}
    array set worst_at {}
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count [llength $clock_loss] \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![info exists worst_at($name)] || $slack < $worst_at($name)} {
            set worst_at($name) $slack
            set start_of($name) [get_full_name [get_property $path startpoint]]
        }
    }
    set table [open $::env(CHECKS) w]
    puts $table "# $level $::env(MODE) $::env(CORNER) $::env(CHECK) $edge"
    puts $table [join {endpoint startpoint loss slack} \t]
    set missing 0
    foreach row $clock_loss {
        lassign $row name value slack
        if {![info exists start_of($name)]} {
            incr missing
            continue
        }
        puts $table [join [list $name $start_of($name) [format %.3f $value] [format %.2f $slack]] \t]
    }
    close $table
    if {$missing} {
        error "$missing of [llength $clock_loss] checks have no path under the clock nets' bound"
    }
}

# The worse edge is the later one for late edges and the earlier one for early edges.
set order [expr {$edge eq "late" ? "-decreasing" : "-increasing"}]
set sink_rows {}
set untimed 0
foreach name [lsort [array names sink]] {
    set moved {}
    set both {}
    foreach transition {rise fall} {
        set value [edge_shift $sink($name) $transition]
        if {$value ne ""} {
            lappend moved [list $transition $value $plain_edges($sink($name),$transition)]
            lappend both [format %.3f $value]
        } else {
            lappend both ""
        }
    }
    if {![llength $moved]} {
        incr untimed
        continue
    }
    lassign [lindex [lsort -real $order -index 1 $moved] 0] transition value arrival
    lappend sink_rows [list $name $transition $value $arrival {*}$both]
}
if {![llength $sink_rows]} {
    error "no clock sink of $::env(DESIGN) is timed in $::env(MODE)"
}
set sink_rows [lsort -real $order -index 2 $sink_rows]
array set sink_path {}
foreach row [lrange $sink_rows 0 9] {
    lassign $row name transition
    set stages [lsort -real $order -index 1 [clock_path $sink($name) $transition]]
    set sink_path($name) [join [lmap stage [lrange $stages 0 2] {format "%s %+.2f" {*}$stage}] ", "]
}
lassign [lindex $sink_rows 0] worst_sink worst_transition worst_shift
puts "clock sinks, $edge edges: [format %+.2f $worst_shift] ps at $worst_sink ($worst_transition)"

if {$level eq "flat"} {
    foreach placement $placements {
        read_spef -path $placement $::env(BLOCK_CLOCK_SPEF).plain
    }
    read_spef $::env(TOP_CLOCK_SPEF).plain
} else {
    read_spef $::env(CLOCK_SPEF).plain
}
lassign [summary] again
if {$again != $plain_slack} {
    error "the parasitics were not set back after the clock nets' bound: $again against $plain_slack ps"
}

# TIMING WITH COUPLING
# Without a layout the router's timer guesses the neighbours of late edges, so the flat design takes
# the delays that each level's own timing found with its layout, and times only the stages at the
# blocks' pins itself.
if {$level eq "flat"} {
    foreach placement $placements {
        read_sdf -path $placement $::env(BLOCK_SDF)
    }
    read_sdf $::env(TOP_SDF)
    with_output_to_variable annotated { report_annotated_delay }
    regexp {\n\s*(\d+)\s+(\d+)\s+(\d+)\s*$} [string trimright $annotated] -> arcs from_levels computed
}
source $::env(COUPLING_HOOK)
lassign [summary] coupled_slack coupled_tns coupled_path
record coupled
endpoint_times coupled_ends
set margins {}
foreach name [lsort [array names endpoint]] {
    set value [margin $plain_ends($name) $coupled_ends($name)]
    if {$value ne ""} {
        dict set margins $name $value
    }
}
if {$level ne "flat"} {
    write_sdf -digits 4 -include_arcs_from_outputs $::env(SDF_OUT)
    set file [open $::env(MARGINS) w]
    dict for {name value} $margins {
        puts $file "$name\t[format %.3f $value]"
    }
    close $file
}

# In the flat design an endpoint takes the larger of its own margin and its level's, so its slack
# with coupling drops by whatever its level's margin has more.
proc read_margins {path} {
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name value
        dict set table $name $value
    }
    close $file
    if {![dict size $table]} {
        error "$path has no margins"
    }
    return $table
}

set worst_ends {}
if {$level eq "flat"} {
    set block_margins [read_margins $::env(BLOCK_MARGINS)]
    set top_margins [read_margins $::env(TOP_MARGINS)]
    set added 0
    set most 0.0
    dict for {name value} $margins {
        if {[regexp {^([^/]+)/(.+)$} $name -> placement inner] && $placement in $placements} {
            set from_level [expr {[dict exists $block_margins $inner] ? [dict get $block_margins $inner] : ""}]
        } else {
            set from_level [expr {[dict exists $top_margins $name] ? [dict get $top_margins $name] : ""}]
        }
        set slack [lindex $coupled_ends($name) 0]
        if {$from_level eq "" || ![string is double -strict $slack] || [regexp -nocase {nan|inf} $slack]} {
            continue
        }
        set extra [expr {max(0.0, $from_level - $value)}]
        if {$extra > 0} {
            incr added
            set most [expr {max($most, $extra)}]
            set coupled_tns [expr {$coupled_tns + min(0.0, $slack - $extra) - min(0.0, $slack)}]
        }
        lappend worst_ends [list $name [expr {$slack - $extra}] $extra]
    }
    set worst_ends [lsort -real -index 1 $worst_ends]
    lassign [lindex $worst_ends 0] name slack
    if {$slack < $coupled_slack} {
        set coupled_slack $slack
        set coupled_path [path_text [lindex [find_timing_paths -path_delay $delay -to $endpoint($name)] 0]]
    }
}
puts "$::env(CHECK) with coupling: [format %.1f $coupled_slack] ps, $coupled_path"

# RESULTS
set out [open $::env(OUT) w]
write_header $out
if {$level eq "flat"} {
    puts $out "coupling: each level's delays with coupling from its own layout, $from_levels of $arcs arcs;\
        $computed arcs at the blocks' pins timed here"
    puts $out "check margins: $added endpoints take their level's larger margin, by up to [format %.1f $most] ps"
} else {
    puts $out "coupling: the router's timer on the layout"
}
puts $out [format "%-28s %9s %9s" "" plain coupled]
puts $out [format "%-28s %9.1f %9.1f" "worst slack (ps)" $plain_slack $coupled_slack]
puts $out [format "%-28s %9.1f %9.1f" "total negative slack (ps)" $plain_tns $coupled_tns]
puts $out "worst path, plain:    $plain_path"
puts $out "worst path, coupled:  $coupled_path"
puts $out "ten worst endpoints with coupling (coupled, plain, path):"
set rows {}
foreach path [lrange [worst_paths 10] 0 9] {
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path]
}
foreach row [lrange $worst_ends 0 9] {
    lassign $row name slack
    lappend rows [list $name $slack ""]
}
set shown {}
foreach row [lsort -real -index 1 $rows] {
    lassign $row name slack path
    if {$name in $shown} {
        continue
    }
    if {$path eq ""} {
        set path [lindex [find_timing_paths -path_delay $delay -to $endpoint($name)] 0]
    }
    set before [expr {[info exists plain_slack_at($name)] ? $plain_slack_at($name) : "-"}]
    if {[string is double -strict $before]} {
        set before [format %.1f $before]
    }
    puts $out [format "  %8.1f %8s  %s" $slack $before [path_text $path]]
    lappend shown $name
    if {[llength $shown] == 10} {
        break
    }
}
puts $out [format "clock nets in the checks: worst loss of slack %.2f ps at %s (slack %.1f ps), late couplings\
    doubled and early ones dropped on all %d clock nets, common path credited" $loss_value $loss_end $loss_slack \
    [llength $clock_nets]]
foreach row [lrange $clock_loss 1 4] {
    lassign $row name value slack
    puts $out [format "  %.2f ps at %s (slack %.1f ps)" $value $name $slack]
}
puts $out "clock sinks: [llength $sink_rows] timed, $untimed untimed, [dict get {late doubled early dropped} $edge]\
    couplings on all [llength $clock_nets] clock nets"
puts $out [format "worst sink shift, %s edges: %+.2f ps at %s (%s)" $edge $worst_shift $worst_sink $worst_transition]
puts $out "  clock nets on its path that move it most: $sink_path($worst_sink)"
puts $out "ten worst sinks (shift, edge, sink, clock nets on its path that move it most):"
foreach row [lrange $sink_rows 0 9] {
    lassign $row name transition value
    puts $out [format "  %+7.2f %-4s  %s  %s" $value $transition $name $sink_path($name)]
}
close $out

set table [open $::env(SINKS) w]
puts $table "# $level $::env(MODE) $::env(CORNER) $::env(CHECK) $edge"
puts $table [join {sink edge plain shift rise fall path} \t]
foreach row $sink_rows {
    lassign $row name transition value arrival rise fall
    set path [expr {[info exists sink_path($name)] ? $sink_path($name) : ""}]
    puts $table [join [list $name $transition [format %.2f $arrival] [format %.3f $value] $rise $fall $path] \t]
}
close $table

# PER NET
# Columns: net, its parts, driver, driver cell, fanout, clock net, worst load, shift there, shift at
# the driver's inputs, change of the stage with coupling, the same under the clock bound, the load
# pins that hold a value (D, SI, SE, a clock gate's enable, a memory's inputs), and routed length.
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    set name [get_property $pin name]
    if {[get_property $cell is_memory]} {
        return memory
    }
    if {[get_property $cell is_clock_gate]} {
        return [expr {[get_property $pin is_clock] ? "" : "gate_$name"}]
    }
    if {[get_property $cell is_sequential] && $name in {D SI SE}} {
        return $name
    }
    return ""
}

# ROUTED LENGTH
# A segment counts by its centre line, so its length is the long side less the short one.
array set routed {}
if {$level ne "flat"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach db_net [$block getNets] {
        set wire [$db_net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set layers [dict create]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
                dict incr layers [[$shape getTechLayer] getName] $length
            }
        }
        set total 0
        set per_layer {}
        foreach layer [lsort -dictionary [dict keys $layers]] {
            set length [expr {double([dict get $layers $layer]) / $dbu}]
            set total [expr {$total + $length}]
            if {$length >= 0.5} {
                lappend per_layer [format "%s %.0f" $layer $length]
            }
        }
        set routed([$db_net getName]) [list [format %.1f $total] [join $per_layer ", "]]
    }
    if {![array size routed]} {
        error "$::env(IN) has no routed wire"
    }
}

set table [open $::env(NETS) w]
puts $table "# $level $::env(MODE) $::env(CORNER) $::env(CHECK) $edge"
puts $table [join {net parts driver driver_cell fanout clock load load_shift input_shift delta clock_bound holds length layers} \t]
set rows 0
foreach net $nets {
    lassign $net driver loads inputs
    set stage [stage coupled $driver $loads $inputs]
    set load ""
    lassign {"" "" ""} load_shift input_shift delta
    if {[llength $stage]} {
        lassign $stage load load_shift input_shift delta
        set load [get_full_name $load]
        foreach name {load_shift input_shift delta} {
            set $name [format %.2f [set $name]]
        }
    }
    set is_clock [expr {[get_property $driver clocks] ne ""}]
    set bound ""
    if {$is_clock && [llength $stage]} {
        set bound [format %.2f [lindex [stage bounded $driver $loads $inputs] 3]]
    }
    set parts [lsort -unique [lmap pin [concat [list $driver] $loads] {get_full_name [get_nets -of_objects $pin]}]]
    set holds [lsort -unique [lsearch -all -inline -not [lmap pin $loads {pin_kind $pin}] ""]]
    if {[info exists input_port($driver)]} {
        set cell port
    } else {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    set name [get_full_name [get_nets -of_objects $driver]]
    lassign {"" ""} length layers
    if {[info exists routed($name)]} {
        lassign $routed($name) length layers
    }
    puts $table [join [list $name [join $parts ,] [get_full_name $driver] $cell [llength $loads] $is_clock \
        $load $load_shift $input_shift $delta $bound [join $holds ,] $length $layers] \t]
    incr rows [expr {[llength $stage] > 0}]
}
close $table
puts "per net: [llength $nets] nets, $rows with a timed load, [llength $clock_nets] clock nets"
