source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/mlse_top$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/procs.tcl
read_verilog $::env(NETLIST)
link_design mlse_top
read_sdc $::env(SDC)

# BANDS
set symbol_buffers [instances_of fakeram_256x128]
set reorder_buffers [instances_of fakeram_256x64]
set target_tables [instances_of fakeram7_64x256]
set statistics_memories [instances_of fakeram7_128x64]
set tiles [instances_of mlse_tile]
if {[llength $symbol_buffers] != 6 || [llength $reorder_buffers] != 2 || [llength $target_tables] != 2 ||
    [llength $statistics_memories] != 2 || [llength $tiles] != 8} {
    error "floorplan expects 6, 2, 2, 2 memories and 8 tiles"
}
lassign [master_size fakeram_256x128] symbol_width symbol_height
lassign [master_size fakeram_256x64] reorder_width reorder_height
lassign [master_size fakeram7_64x256] table_width table_height
lassign [master_size fakeram7_128x64] statistics_width statistics_height
lassign [master_size mlse_tile] tile_width tile_height

set west_width [expr {$west_margin + 2 * $symbol_width + $west_channel + $west_logic}]
set west_height [expr {3 * $symbol_height + 2 * $memory_gap}]
set array_width [expr {4 * $tile_width + 3 * $tile_channel}]
set array_height [expr {2 * $tile_height + $tile_channel}]
set east_width [expr {$east_logic + $reorder_width + $east_margin}]
set south_height [expr {$south_margin + max($table_height, $statistics_height) + $south_logic}]

# DIE
# The die is twice as wide as tall: the taller of the west band and the tile array over the south
# band sets the height, unless the bands side by side need more width.
set core_height [expr {max($west_height, $south_height + $array_height + $north_margin)}]
set core_width [expr {max(($core_height + 2 * $core_space) / $aspect_ratio - 2 * $core_space, $west_width + $array_width + $east_width)}]
set core_height [expr {($core_width + 2 * $core_space) * $aspect_ratio - 2 * $core_space}]
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_height * ceil($core_height / $row_height)}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts "die: [format %.2f $die_width] x [format %.2f $die_height] um"
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$core_width + $core_space}] [expr {$core_height + $core_space}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
# Memory pins lie on the left edge of the master. MY turns them to the east. The two columns of
# symbol buffers face each other across the channel, where the writer's data and the read captures
# reach both, and the captures feed the lanes east of the second column.
set core_left $core_space
set core_bottom $core_space
set core_top [expr {$core_space + $core_height}]

set column_x [list [expr {$core_left + $west_margin}] \
    [expr {$core_left + $west_margin + $symbol_width + $west_channel}]]
set column_y [expr {$core_bottom + ($core_height - $west_height) / 2}]
foreach memory $symbol_buffers index {0 1 2 3 4 5} {
    set x [lindex $column_x [expr {$index / 3}]]
    set y [expr {$column_y + ($index % 3) * ($symbol_height + $memory_gap)}]
    place_macro -macro_name [$memory getName] -location [list $x $y] -orientation [expr {$index < 3 ? "MY" : "R0"}]
}

set array_left [expr {[lindex $column_x 1] + $symbol_width + $west_logic}]
set array_top [expr {$core_top - $north_margin}]
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
    set x [expr {$array_left + ($index % 4) * ($tile_width + $tile_channel)}]
    set y [expr {$array_top - ($index / 4 + 1) * $tile_height - ($index / 4) * $tile_channel}]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0
}

set reorder_x [expr {$array_left + $array_width + $east_logic}]
set array_middle [expr {$array_top - $array_height / 2}]
foreach memory $reorder_buffers index {0 1} {
    set y [expr {$array_middle + ($index == 0 ? $memory_gap / 2 : -$memory_gap / 2 - $reorder_height)}]
    place_macro -macro_name [$memory getName] -location [list $reorder_x $y] -orientation R0
}

# The two tables face the solver and bus logic between them. The two record memories, which take the
# same address and write data, stand one above the other east of the tables and face west, toward
# the collection logic in the gap.
set south_y [expr {$core_bottom + $south_margin}]
set x $array_left
foreach memory $target_tables orientation {MY R0} {
    place_macro -macro_name [$memory getName] -location [list $x $south_y] -orientation $orientation
    set x [expr {$x + $table_width + $south_logic}]
}
set x [expr {$x + $south_logic}]
foreach memory $statistics_memories index {0 1} {
    set y [expr {$south_y + $index * ($statistics_height + $memory_gap)}]
    place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
}

# KEEP-OUTS
# A placement blockage around every macro. The halo on each side of a channel between tiles leaves
# rows down its middle, where the planned trees' repeaters and other cells stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [expr {int(round($macro_halo * $dbu))}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# M8 and M9 carry power only. The vias from M6 to M7 and from M8 to M9 are spread apart, because
# pdngen's default arrays break the via spacing rules there.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {3.2 - $top_strap_width}] -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {3.2 - $top_strap_width}] -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each tile's current enters at the crossings of its M5 pins with the top's M6, so M6 runs at half
# the core grid's pitch over the tiles.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlse_tile
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# A memory draws four times a tile's current density, so its own straps reach up to M7 at half
# the core grid's pitch.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}
pdngen

# SIGNAL KEEP-OUTS OVER THE TILES
# The tiles take M1 to M5. M6 and M7 over them carry power alone, so no top signal couples into a
# long run beside another over a tile, and the top's wires keep to the bands and channels.
foreach tile $tiles {
    set box [$tile getBBox]
    foreach layer $tile_keep_out_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis. These are its OpenRCX
# rules' figures at the minimum width of 0.04 um (0.338 and 0.356 ohm a square).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PINS
# The pins keep the places of the last release that the chip was floorplanned on. Placed from the
# netlist, they moved with every change of it.
if {[info exists pin_places]} {
    source $::env(FLOW_DIR)/$pin_places
} else {
    set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:*
    set_io_pin_constraint -pin_names [ports_matching $pins_east] -region right:*
    set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

write_db $::env(OUT)
