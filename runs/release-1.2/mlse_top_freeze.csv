# Written by flow/report_figures.py from the sign-off report of mlse_top_freeze, release 1.2 run at 02d9bdc.
figure,value
all_levels_cells,230997.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,21351.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,2467.0
bench_min_decisions_per_cycle,8.0
branches_percent,98.01488833746899
cell_area_um2,5275.75842
cells_added,378.0
cells_moved,0.0
cells_removed,0.0
cells_resized,0.0
clock_arrival_clk_func_FF_ns,0.29767229191238415
clock_arrival_clk_func_SS_ns,0.47460767284470656
clock_arrival_clk_func_TT_ns,0.36188331760741366
clock_arrival_clk_shift_FF_ns,0.2976722892445942
clock_arrival_clk_shift_SS_ns,0.47460766835158663
clock_arrival_clk_shift_TT_ns,0.36188331269306373
clock_arrival_reg_clk_func_FF_ns,0.29167722115384614
clock_arrival_reg_clk_func_SS_ns,0.4996717788461538
clock_arrival_reg_clk_func_TT_ns,0.3694756153846154
clock_arrival_reg_clk_shift_FF_ns,0.29167722115384614
clock_arrival_reg_clk_shift_SS_ns,0.4996717788461538
clock_arrival_reg_clk_shift_TT_ns,0.3694756153846154
clock_latency_ns,0.4996717788461538
clock_power_mw,4.269272135132951
clock_skew_ns,0.05029899999999998
clock_slew_ps,34.332
combinational_power_mw,4.710278761656358
control_mutants_percent,95.0
core_area_um2,149820.2892
core_height_um,272.7
core_width_um,549.396
crossings,503.0
die_area_um2,153390.40632
die_height_um,277.02
die_width_um,553.716
drc_stock_markers,149963.0
drc_violations,0.0
excepted_endpoints,300.0
exceptions,16.0
hold_slack_func_FF_ns,0.012198
hold_slack_func_SS_ns,0.033506
hold_slack_func_TT_ns,0.022559
hold_slack_ns,0.012198
hold_slack_shift_FF_ns,0.012198
hold_slack_shift_SS_ns,0.033506
hold_slack_shift_TT_ns,0.022559
internal_power_mw,35.91844321889647
ir_drop_mv,15.11499999999999
ir_drop_pct,2.159285714285713
leakage_power_mw,1.5753925628607373
lines_percent,98.562874251497
logic_cells,22869.0
macro_area_um2,76064.53152
macro_power_mw,159.9642329811285
max_delays_ns,6.25
mutants_percent,100.0
nets_rerouted,739.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
period_reg_clk_ns,5.0
placed_cells,34594.0
port_skew_ns,0.02560766835158662
power_mw,176.46881897956885
registers,7225.0
router_violations,0.0
rtl_simulation_s,3.0970000000000004
sequential_power_mw,7.525035101650701
setup_slack_func_FF_ns,0.24672
setup_slack_func_SS_ns,0.068358
setup_slack_func_TT_ns,0.187292
setup_slack_ns,0.068358
setup_slack_shift_FF_ns,4.596936
setup_slack_shift_SS_ns,4.220315
setup_slack_shift_TT_ns,4.463174
switching_power_mw,6.580919957988099
synth_cells,22886.0
timed_endpoints,34878.0
utilisation_pct,54.61811078922948
vias,352099.0
wire_capacitance_FF_pf,83.15901955020027
wire_capacitance_SS_pf,83.15901955020027
wire_capacitance_TT_pf,83.15901955020027
wire_length_M1_um,0.0
wire_length_M2_um,70692.754
wire_length_M3_um,124674.126
wire_length_M4_um,110662.441
wire_length_M5_um,113109.868
wire_length_M6_um,63796.924
wire_length_M7_um,54540.864
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,537476.977
workload_energy_nj,753.4115640308967
workload_ns,4269.375
