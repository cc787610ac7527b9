source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/mlse_tile$::env(GRADE_SUFFIX)_settings.tcl
source $::env(FLOW_DIR)/procs.tcl
read_verilog $::env(NETLIST)
link_design mlse_tile
read_sdc $::env(SDC)

# CORE SIZE
# The core is sized for the cells as they will be after the scan swap, which follows the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
if {[info exists core_sites]} {
    set rows $core_rows
    set sites $core_sites
} else {
    set core_area [expr {$cell_area / $utilization}]
    set rows [expr {2 * int(ceil(sqrt($core_area * $aspect_ratio) / $row_height / 2))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "core: $sites sites x $rows rows, [format %.2f $core_width] x [format %.2f $core_height] um for [format %.1f $cell_area] um2 of cells"

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_space}] [expr {$core_height + 2 * $core_space}]] \
    -core_area [list $core_space $core_space [expr {$core_width + $core_space}] [expr {$core_height + $core_space}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# PINS
set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:*
set_io_pin_constraint -pin_names [ports_matching $pins_east] -region right:*
set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_db $::env(OUT)
