name,figure,value
mlse_tile,bench_cycles,3415
mlse_tile,bench_decisions_per_cycle,8
mlse_tile,cell_area_um2,4475.36
mlse_tile,core_area_um2,7422.97
mlse_tile,die_area_um2,7799.83
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,4
mlse_tile,hold_slack_ns,0.012543
mlse_tile,period_ns,1.25
mlse_tile,power_mw,12.0187
mlse_tile,setup_slack_ns,0.081164
mlse_tile,synth_cells,26021
mlse_tile,timed_endpoints,22284
mlse_tile,wire_length_um,111689
mlse_tile_900,bench_cycles,3420
mlse_tile_900,bench_decisions_per_cycle,8
mlse_tile_900,cell_area_um2,4416.72
mlse_tile_900,core_area_um2,7422.97
mlse_tile_900,die_area_um2,7799.83
mlse_tile_900,excepted_endpoints,0
mlse_tile_900,exceptions,4
mlse_tile_900,hold_slack_ns,0.010576
mlse_tile_900,period_ns,1.111
mlse_tile_900,power_mw,11.1495
mlse_tile_900,setup_slack_ns,0.07298
mlse_tile_900,synth_cells,25381
mlse_tile_900,timed_endpoints,22318
mlse_tile_900,wire_length_um,109593
mlse_top,bench_cycles,3415
mlse_top,bench_decisions_per_cycle,8
mlse_top,cell_area_um2,4880.54
mlse_top,core_area_um2,149820
mlse_top,die_area_um2,153390
mlse_top,excepted_endpoints,300
mlse_top,exceptions,16
mlse_top,hold_slack_ns,0.012926
mlse_top,max_delays_ns,6.25
mlse_top,period_ns,1.25
mlse_top,power_mw,175.708
mlse_top,setup_slack_ns,0.062568
mlse_top,synth_cells,22873
mlse_top,timed_endpoints,34878
mlse_top,wire_length_um,541346
mlse_top_900,bench_cycles,3420
mlse_top_900,bench_decisions_per_cycle,8
mlse_top_900,cell_area_um2,4409.81
mlse_top_900,core_area_um2,149820
mlse_top_900,die_area_um2,153390
mlse_top_900,excepted_endpoints,300
mlse_top_900,exceptions,16
mlse_top_900,hold_slack_ns,0.012089
mlse_top_900,max_delays_ns,6.111
mlse_top_900,period_ns,1.111
mlse_top_900,power_mw,174.052
mlse_top_900,setup_slack_ns,0.006728
mlse_top_900,synth_cells,17701
mlse_top_900,timed_endpoints,34950
mlse_top_900,wire_length_um,514346
