# FLOORPLAN
set utilization 0.58      ;# of the cells after scan swap, taps aside
# Release 1.3's core, fixed since release 1.4, so that both grades keep the top's outline and pins
# whatever the netlist's area: the utilization above is then a target that the layout check reads.
set core_sites 1591
set core_rows 320
set aspect_ratio 1.0
set core_space 1.08
set site asap7sc7p5t

# PINS
set pins_west {sym_a* start_a sym_b* start_b cst_i* cst_q* cst_load_a cst_load_b}
set pins_east {dec* acc_take acc_valid acc_data*}
set pins_south {clk rst step scan_en test_mode scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# POWER
set supply_pin_layer M5
set tap_distance 25

# SCAN
set scan_share_min 0.99   ;# flops that are scan flops
set scan_cluster_flops 45  ;# flops a stitch cluster, the median leaf of the routed tile
set scan_leaf_share_min 0.96 ;# scan hops between flops that stay within one leaf, routed

# PLACEMENT
set place_density 0.65

# CLOCK TREE
set clock_routing_layers M4-M5
set clock_spacing {M4:M5 *4} ;# nets above the leaf level, two free tracks on each side
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 20       ;# ps, for the wires of routing
set hold_margin 10        ;# ps at the fast corner, for extraction

# GLOBAL ROUTE
set routing_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.2}

# FILL
# Each threshold's implant needs fillers of its own.
set fill_cells {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# POWER RECOVERY
set recovery_guard 45       ;# ps of setup slack at SS kept on every path through a changed cell
set planned_repeater_pattern planned_*
