# Written by flow/report_figures.py from the sign-off report of mlse_top, release 1.2 run at 02d9bdc.
figure,value
all_levels_cells,230748.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,6132.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,1864.0
bench_min_decisions_per_cycle,8.0
branches_percent,97.95918367346938
cell_area_um2,5227.32366
clock_arrival_clk_func_FF_ns,0.2975690048076923
clock_arrival_clk_func_SS_ns,0.47439791713800905
clock_arrival_clk_func_TT_ns,0.3617429393382353
clock_arrival_clk_shift_FF_ns,0.2975690021210407
clock_arrival_clk_shift_SS_ns,0.4743979126131222
clock_arrival_clk_shift_TT_ns,0.3617429343891403
clock_arrival_reg_clk_func_FF_ns,0.29158031067961165
clock_arrival_reg_clk_func_SS_ns,0.49952512621359224
clock_arrival_reg_clk_func_TT_ns,0.3693630291262136
clock_arrival_reg_clk_shift_FF_ns,0.29158031067961165
clock_arrival_reg_clk_shift_SS_ns,0.49952512621359224
clock_arrival_reg_clk_shift_TT_ns,0.3693630291262136
clock_latency_ns,0.49952512621359224
clock_power_mw,4.248183151304374
clock_skew_ns,0.05027100000000001
clock_slew_ps,28.277
combinational_power_mw,4.708532483411118
control_mutants_percent,100.0
core_area_um2,149820.2892
core_height_um,272.7
core_width_um,549.396
crossings,489.0
die_area_um2,153390.40632
die_height_um,277.02
die_width_um,553.716
drc_stock_markers,148581.0
drc_violations,0.0
excepted_endpoints,298.0
exceptions,16.0
hold_slack_func_FF_ns,0.012628
hold_slack_func_SS_ns,0.033506
hold_slack_func_TT_ns,0.022559
hold_slack_ns,0.012628
hold_slack_shift_FF_ns,0.012628
hold_slack_shift_SS_ns,0.033506
hold_slack_shift_TT_ns,0.022559
internal_power_mw,35.8732022105852
ir_drop_mv,15.113999999999962
ir_drop_pct,2.1591428571428515
leakage_power_mw,1.5751703897806182
lines_percent,98.53300733496333
logic_cells,22620.0
macro_area_um2,76064.53152
macro_power_mw,159.96323600031238
max_delays_ns,6.25
mutants_percent,100.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
period_reg_clk_ns,5.0
placed_cells,34216.0
port_skew_ns,0.025320912613122193
power_mw,176.399825237733
registers,7174.0
router_violations,0.0
rtl_simulation_s,1.8519999999999999
sequential_power_mw,7.479873602704856
setup_slack_func_FF_ns,0.246901
setup_slack_func_SS_ns,0.06837
setup_slack_func_TT_ns,0.187233
setup_slack_ns,0.06837
setup_slack_shift_FF_ns,4.598804
setup_slack_shift_SS_ns,4.223652
setup_slack_shift_TT_ns,4.465648
switching_power_mw,6.557389253645296
synth_cells,22637.0
timed_endpoints,34674.0
utilisation_pct,54.585782217272616
vias,345351.0
wire_capacitance_FF_pf,82.22186107770013
wire_capacitance_SS_pf,82.22186107770013
wire_capacitance_TT_pf,82.22186107770013
wire_length_M1_um,0.0
wire_length_M2_um,70045.822
wire_length_M3_um,123515.673
wire_length_M4_um,109893.061
wire_length_M5_um,112497.896
wire_length_M6_um,62863.52
wire_length_M7_um,54185.472
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,533001.444
workload_energy_nj,753.1170038743463
workload_ns,4269.375
