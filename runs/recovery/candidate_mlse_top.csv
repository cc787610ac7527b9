# Written by flow/report_figures.py from the sign-off report of mlse_top, release 1.3 candidate, make signoff-tile signoff-top at f0da8c3.
figure,value
all_levels_cells,230984.0
bench_cycles,3415.0
bench_decisions_per_cycle,8.0
bench_max_cycles,21351.0
bench_max_decisions_per_cycle,8.0
bench_min_cycles,2467.0
bench_min_decisions_per_cycle,8.0
branches_percent,98.01488833746899
cell_area_um2,4992.97932
clock_arrival_clk_func_FF_ns,0.27178639764111207
clock_arrival_clk_func_SS_ns,0.43732105700645885
clock_arrival_clk_func_TT_ns,0.3316495732940185
clock_arrival_clk_shift_FF_ns,0.2717863942712721
clock_arrival_clk_shift_SS_ns,0.43732105321538894
clock_arrival_clk_shift_TT_ns,0.3316495695029486
clock_arrival_reg_clk_func_FF_ns,0.26074355769230767
clock_arrival_reg_clk_func_SS_ns,0.44612657692307695
clock_arrival_reg_clk_func_TT_ns,0.33003114423076924
clock_arrival_reg_clk_shift_FF_ns,0.26074355769230767
clock_arrival_reg_clk_shift_SS_ns,0.44612657692307695
clock_arrival_reg_clk_shift_TT_ns,0.33003114423076924
clock_latency_ns,0.44612657692307695
clock_power_mw,4.049484705149098
clock_skew_ns,0.035528000000000004
clock_slew_ps,30.381999999999998
combinational_power_mw,4.1719913744164
control_mutants_percent,95.0
core_area_um2,149820.2892
core_height_um,272.7
core_width_um,549.396
crossings,503.0
die_area_um2,153390.40632
die_height_um,277.02
die_width_um,553.716
drc_stock_markers,150447.0
drc_violations,0.0
excepted_endpoints,300.0
exceptions,16.0
hold_slack_func_FF_ns,0.010514
hold_slack_func_SS_ns,0.032016
hold_slack_func_TT_ns,0.020614
hold_slack_ns,0.010514
hold_slack_shift_FF_ns,0.010514
hold_slack_shift_SS_ns,0.032016
hold_slack_shift_TT_ns,0.020614
internal_power_mw,35.4675186483844
ir_drop_mv,14.071
ir_drop_pct,2.0101428571428572
leakage_power_mw,1.5725922714920921
lines_percent,98.562874251497
logic_cells,22856.0
macro_area_um2,76064.53152
macro_power_mw,159.70621896784277
max_delays_ns,6.25
mutants_percent,100.0
pad_power_mw,0.0
period_clk_ns,1.25
period_ns,1.25
period_reg_clk_ns,5.0
placed_cells,32218.0
port_skew_ns,0.013808946784611031
power_mw,175.43224000917047
registers,7225.0
router_violations,0.0
rtl_simulation_s,3.2660000000000005
sequential_power_mw,7.504544961761894
setup_slack_func_FF_ns,0.263166
setup_slack_func_SS_ns,0.110605
setup_slack_func_TT_ns,0.215351
setup_slack_ns,0.110605
setup_slack_shift_FF_ns,4.536076
setup_slack_shift_SS_ns,4.104407
setup_slack_shift_TT_ns,4.382893
switching_power_mw,6.242653830496785
synth_cells,22873.0
timed_endpoints,34878.0
utilisation_pct,54.42936525849398
vias,340331.0
wire_capacitance_FF_pf,76.5096318576895
wire_capacitance_SS_pf,76.5096318576895
wire_capacitance_TT_pf,76.5096318576895
wire_length_M1_um,0.0
wire_length_M2_um,77092.78
wire_length_M3_um,124456.839
wire_length_M4_um,100173.1
wire_length_M5_um,106430.92
wire_length_M6_um,61253.408
wire_length_M7_um,52777.344
wire_length_M8_um,0.0
wire_length_M9_um,0.0
wire_length_Pad_um,0.0
wire_length_um,522184.391
workload_energy_nj,748.9860196891522
workload_ns,4269.375
