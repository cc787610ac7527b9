# FLOORPLAN
set aspect_ratio 0.5      ;# die height over width
set core_space 2.16
set site asap7sc7p5t
set tile_channel 10.8     ;# between tiles, both ways
set tile_channel_max 12
set macro_halo 2.16       ;# keep-out around every macro
set memory_gap 4.32       ;# between stacked memories
set west_margin 10.8      ;# input flops between the west pins and the symbol buffers
set west_channel 32.4     ;# writer and read captures between the facing columns of symbol buffers
set west_logic 21.6       ;# lane serializers between the symbol buffers and the tiles
set east_logic 21.6       ;# decision collectors between the tiles and the reorder buffers
set east_margin 10.8      ;# output FIFO between the reorder buffers and the east pins
set south_logic 27.0      ;# solver and port logic between facing memories
set south_margin 5.4 
set north_margin 5.4
set memory_count 12

# PINS
set pins_west {sym_valid sym_ready sym_data*}
set pins_east {dec_valid dec_ready dec_data*}
set pins_south {clk rst_n reg_* scan_en test_mode scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_places mlse_top_pins.tcl ;# release 1.2.1's pin places, from flow/pin_places.py

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set tile_keep_out_layers {M6 M7} ;# signal routing over the tiles

# POWER
set supply_top_layer M9
set top_strap_pitch 10.8  ;# M8 and M9, each rail; the bumps sit over every fourth crossing
set top_strap_width 1.8   ;# M8 and M9 take at most 2 um
set tap_distance 25

# SCAN
set scan_share_min 0.99   ;# flops that are scan flops
set scan_cluster_flops 20  ;# flops a stitch cluster, the median leaf of the routed top
set scan_leaf_share_min 0.84 ;# scan hops between flops that stay within one leaf, routed

# PLACEMENT
set place_density 0.60
set place_repair_overflow 0 ;# no buffers from the passes of timing-driven placement, only from repair_design

# PLANNED TREES
set planned_tree_layers M4-M7
set planned_constant_pins {cst_i* cst_q*}
set planned_single_pins {cst_load_a west cst_load_b west acc_take east} ;# tile pin, corridor side
set planned_upper_outputs {acc_data* BUFx4_ASAP7_75t_R}
set planned_lower_outputs {acc_data* BUFx4_ASAP7_75t_R}
set planned_pin_loads {rst_n}     ;# input ports whose loads stand beside the pin
set planned_step_bands {step_west* 0 step_east* 1 step_south* 2} ;# band register, step branch
set planned_root_inverter INVx11_ASAP7_75t_R
set planned_column_buffer BUFx6f_ASAP7_75t_R
set planned_inner_buffer BUFx12f_ASAP7_75t_R ;# inner feet, which drive the outer feet too
set planned_single_buffer BUFx4_ASAP7_75t_R
set planned_step_buffer BUFx6f_ASAP7_75t_R
set planned_step_root_fixed 1     ;# at the south corridor's crossing of the channel between the tile rows
set scan_enable_ports {scan_en test_mode}
set scan_enable_square 40      ;# um, squares of placed scan enable loads
set scan_enable_fanout 128     ;# loads for each buffer
set scan_enable_buffer BUFx16f_ASAP7_75t_R

# CLOCK TREE
set clock_routing_layers M4-M7
set clock_spacing {M4:M7 *4} ;# clock nets, two free tracks on each side
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_lead 80  ;# ps at SS ahead of the registers' mean, for the memories' input hold at FF
set setup_margin 20       ;# ps, for the wires of routing
set hold_margin 10        ;# ps at the fast corner, for extraction
set input_hold_margin 25  ;# ps at the fast corner from the inputs, for the capture tree's clock couplings
set input_hold_buffer BUFx2_ASAP7_75t_R

# GLOBAL ROUTE
set routing_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set channel_block mlse_tile          ;# channels between its copies are reported
set channel_vertical_layers {M3 M5 M7}
set channel_horizontal_layers {M4 M6}

# FILL
# Each threshold's implant needs fillers of its own.
set fill_cells {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 20   ;# ps, about one delay buffer at SS
set shift_hold_margin 10  ;# ps at the fast corner in shift, for extraction
set scan_input_hold_margin 50 ;# ps in shift from the scan inputs, at the placement estimate
set crossing_hold_margin 30 ;# ps in shift from reg_clk to clk, for routing and extraction
set core_to_port_hold_margin 70 ;# ps in shift from clk to reg_clk, for the clk tree that routing speeds up
set reset_ports {rst_n reg_rst_n}
set reset_hold_margin 45  ;# ps in shift from the reset inputs, within their functional max_delay
set reset_hold_buffer BUFx2_ASAP7_75t_R

# POWER RECOVERY
set recovery_guard 45       ;# ps of setup slack at SS kept on every path through a changed cell
set planned_repeater_pattern planned_*
set keep_input_chains 1      ;# buffers between an input port and its register keep their masters
