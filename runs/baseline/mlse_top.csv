# Written by flow/report_figures.py from the sign-off report of mlse_top, release 1.3 baseline, make signoff-tile signoff-top after 18ecffd.
figure,value
all_levels_cells,230997.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,21351.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,2467.0
bench_min_decisions_per_cycle,8.0
branches_percent,98.01488833746899
cell_area_um2,5274.30042
clock_arrival_clk_func_FF_ns,0.24994825737152485
clock_arrival_clk_func_SS_ns,0.40332905223251897
clock_arrival_clk_func_TT_ns,0.3053299609660208
clock_arrival_clk_shift_FF_ns,0.24994825428250492
clock_arrival_clk_shift_SS_ns,0.4033290447907891
clock_arrival_clk_shift_TT_ns,0.30532995577085087
clock_arrival_reg_clk_func_FF_ns,0.24724751923076924
clock_arrival_reg_clk_func_SS_ns,0.42322698076923077
clock_arrival_reg_clk_func_TT_ns,0.31302016346153844
clock_arrival_reg_clk_shift_FF_ns,0.24724751923076924
clock_arrival_reg_clk_shift_SS_ns,0.42322698076923077
clock_arrival_reg_clk_shift_TT_ns,0.31302016346153844
clock_latency_ns,0.42322698076923077
clock_power_mw,4.257365816499714
clock_skew_ns,0.05829699999999999
clock_slew_ps,28.157
combinational_power_mw,4.6151392679135705
control_mutants_percent,95.0
core_area_um2,149820.2892
core_height_um,272.7
core_width_um,549.396
crossings,503.0
die_area_um2,153390.40632
die_height_um,277.02
die_width_um,553.716
drc_stock_markers,147464.0
drc_violations,0.0
excepted_endpoints,300.0
exceptions,16.0
hold_slack_func_FF_ns,0.010712
hold_slack_func_SS_ns,0.032269
hold_slack_func_TT_ns,0.020409
hold_slack_ns,0.010712
hold_slack_shift_FF_ns,0.010712
hold_slack_shift_SS_ns,0.032269
hold_slack_shift_TT_ns,0.020409
internal_power_mw,35.861326902231426
ir_drop_mv,14.123999999999999
ir_drop_pct,2.017714285714286
leakage_power_mw,1.5772709604993143
lines_percent,98.562874251497
logic_cells,22869.0
macro_area_um2,76064.53152
macro_power_mw,159.9486472978423
max_delays_ns,6.25
mutants_percent,100.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
period_reg_clk_ns,5.0
placed_cells,34588.0
port_skew_ns,0.040130955209210895
power_mw,176.3639508083855
registers,7225.0
router_violations,0.0
rtl_simulation_s,3.6079999999999997
sequential_power_mw,7.542798426129593
setup_slack_func_FF_ns,0.266405
setup_slack_func_SS_ns,0.128575
setup_slack_func_TT_ns,0.222648
setup_slack_ns,0.128575
setup_slack_shift_FF_ns,4.545024
setup_slack_shift_SS_ns,4.080234
setup_slack_shift_TT_ns,4.381537
switching_power_mw,6.531289415939384
synth_cells,22886.0
timed_endpoints,34878.0
utilisation_pct,54.61713762330664
vias,346121.0
wire_capacitance_FF_pf,81.31610281317953
wire_capacitance_SS_pf,81.31610281317953
wire_capacitance_TT_pf,81.31610281317953
wire_length_M1_um,0.0
wire_length_M2_um,73927.469
wire_length_M3_um,125143.188
wire_length_M4_um,109004.242
wire_length_M5_um,110768.48
wire_length_M6_um,59611.056
wire_length_M7_um,50138.496
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,528592.931
workload_energy_nj,752.963842482551
workload_ns,4269.375
