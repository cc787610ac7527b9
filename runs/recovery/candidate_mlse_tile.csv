# Written by flow/report_figures.py from the sign-off report of mlse_tile, release 1.3 candidate, make signoff-tile signoff-top at f0da8c3.
figure,value
all_levels_cells,26016.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,21351.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,2467.0
bench_min_decisions_per_cycle,8.0
branches_percent,100.0
cell_area_um2,4475.36016
clock_arrival_clk_func_FF_ns,0.10562012572046109
clock_arrival_clk_func_SS_ns,0.17222809744236312
clock_arrival_clk_func_TT_ns,0.12947025558357347
clock_arrival_clk_shift_FF_ns,0.10562012572046109
clock_arrival_clk_shift_SS_ns,0.17222809744236312
clock_arrival_clk_shift_TT_ns,0.12947025558357347
clock_latency_ns,0.17222809744236312
clock_power_mw,1.9364921868145757
clock_skew_ns,0.014956999999999998
clock_slew_ps,27.324
combinational_power_mw,3.7822204336461116
control_mutants_percent,100.0
core_area_um2,7422.9696
core_height_um,86.4
core_width_um,85.914
crossings,0.0
die_area_um2,7799.83344
die_height_um,88.56
die_width_um,88.074
drc_stock_markers,12667.0
drc_violations,0.0
excepted_endpoints,0.0
exceptions,4.0
hold_slack_func_FF_ns,0.012543
hold_slack_func_SS_ns,0.036923
hold_slack_func_TT_ns,0.022039
hold_slack_ns,0.012543
hold_slack_shift_FF_ns,0.012543
hold_slack_shift_SS_ns,0.036923
hold_slack_shift_TT_ns,0.022039
internal_power_mw,7.6486152536947944
ir_drop_mv,2.0000000000000018
ir_drop_pct,0.285714285714286
leakage_power_mw,0.0080970795290191
lines_percent,100.0
logic_cells,26016.0
macro_area_um2,0.0
macro_power_mw,0.0
mutants_percent,100.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
placed_cells,27977.0
port_skew_ns,0.011720902557636886
power_mw,12.018684495086182
registers,5552.0
router_violations,0.0
rtl_simulation_s,2.746
sequential_power_mw,6.2999718746254985
setup_slack_func_FF_ns,0.313467
setup_slack_func_SS_ns,0.081164
setup_slack_func_TT_ns,0.272894
setup_slack_ns,0.081164
setup_slack_shift_FF_ns,3.813467
setup_slack_shift_SS_ns,3.701205
setup_slack_shift_TT_ns,3.772893
switching_power_mw,4.361972130579959
synth_cells,26021.0
timed_endpoints,22284.0
utilisation_pct,60.731851037083594
vias,254199.0
wire_capacitance_FF_pf,15.947974962030058
wire_capacitance_SS_pf,15.947974962030058
wire_capacitance_TT_pf,15.947974962030058
wire_length_M1_um,0.0
wire_length_M2_um,27994.116
wire_length_M3_um,40862.046
wire_length_M4_um,31516.191
wire_length_M5_um,11316.48
wire_length_M6_um,0.0
wire_length_M7_um,0.0
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,111688.833
workload_energy_nj,51.31227111620857
workload_ns,4269.375
