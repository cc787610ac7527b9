# Written by flow/report_figures.py from the sign-off report of mlse_tile, release 1.3 baseline, make signoff-tile signoff-top after 18ecffd.
figure,value
all_levels_cells,26016.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,21351.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,2467.0
bench_min_decisions_per_cycle,8.0
branches_percent,100.0
cell_area_um2,4494.05172
clock_arrival_clk_func_FF_ns,0.10667246397694524
clock_arrival_clk_func_SS_ns,0.17369466282420748
clock_arrival_clk_func_TT_ns,0.13069060878962535
clock_arrival_clk_shift_FF_ns,0.10667246397694524
clock_arrival_clk_shift_SS_ns,0.17369466282420748
clock_arrival_clk_shift_TT_ns,0.13069060878962535
clock_latency_ns,0.17369466282420748
clock_power_mw,1.9389936321658752
clock_skew_ns,0.014408000000000004
clock_slew_ps,27.563000000000002
combinational_power_mw,3.805113279791373
control_mutants_percent,100.0
core_area_um2,7422.9696
core_height_um,86.4
core_width_um,85.914
crossings,0.0
die_area_um2,7799.83344
die_height_um,88.56
die_width_um,88.074
drc_stock_markers,12822.0
drc_violations,0.0
excepted_endpoints,0.0
exceptions,4.0
hold_slack_func_FF_ns,0.009742
hold_slack_func_SS_ns,0.031286
hold_slack_func_TT_ns,0.017323
hold_slack_ns,0.009742
hold_slack_shift_FF_ns,0.009742
hold_slack_shift_SS_ns,0.031286
hold_slack_shift_TT_ns,0.017323
internal_power_mw,7.6663190750841235
ir_drop_mv,2.1279999999999077
ir_drop_pct,0.30399999999998684
leakage_power_mw,0.007950307761572795
lines_percent,100.0
logic_cells,26016.0
macro_area_um2,0.0
macro_power_mw,0.0
mutants_percent,100.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
placed_cells,27974.0
port_skew_ns,0.011139337175792519
power_mw,12.049258003467441
registers,5552.0
router_violations,0.0
rtl_simulation_s,3.055
sequential_power_mw,6.305151091510197
setup_slack_func_FF_ns,0.309743
setup_slack_func_SS_ns,0.11162
setup_slack_func_TT_ns,0.2657
setup_slack_ns,0.11162
setup_slack_shift_FF_ns,3.809743
setup_slack_shift_SS_ns,3.688574
setup_slack_shift_TT_ns,3.7657
switching_power_mw,4.3749885857524395
synth_cells,26021.0
timed_endpoints,22284.0
utilisation_pct,60.983658076681344
vias,254180.0
wire_capacitance_FF_pf,16.175496438510084
wire_capacitance_SS_pf,16.175496438510084
wire_capacitance_TT_pf,16.175496438510084
wire_length_M1_um,0.0
wire_length_M2_um,27816.347
wire_length_M3_um,40969.23
wire_length_M4_um,32399.694
wire_length_M5_um,11622.816
wire_length_M6_um,0.0
wire_length_M7_um,0.0
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,112808.087
workload_energy_nj,51.44280088855381
workload_ns,4269.375
