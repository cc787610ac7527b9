{
 "top": "mlse_top",
 "files": [
  "rtl/common/mlse_adder.sv",
  "rtl/common/mlse_clock_gate.sv",
  "rtl/common/mlse_reset_sync.sv",
  "rtl/common/mlse_sram_128x64.sv",
  "rtl/common/mlse_sram_256x128.sv",
  "rtl/common/mlse_sram_256x64.sv",
  "rtl/common/mlse_sram_64x256.sv",
  "rtl/common/mlse_sync.sv",
  "rtl/tile/mlse_acs.sv",
  "rtl/tile/mlse_branch_metric.sv",
  "rtl/tile/mlse_constants.sv",
  "rtl/tile/mlse_engine.sv",
  "rtl/tile/mlse_modulo_less.sv",
  "rtl/tile/mlse_pair.sv",
  "rtl/tile/mlse_postfilter.sv",
  "rtl/tile/mlse_statistics.sv",
  "rtl/tile/mlse_survivor.sv",
  "rtl/tile/mlse_tile.sv",
  "rtl/top/mlse_const_gen.sv",
  "rtl/top/mlse_cst_bus.sv",
  "rtl/top/mlse_divider.sv",
  "rtl/top/mlse_reg_port.sv",
  "rtl/top/mlse_solver.sv",
  "rtl/top/mlse_south.sv",
  "rtl/top/mlse_south_access.sv",
  "rtl/top/mlse_south_sched.sv",
  "rtl/top/mlse_stats_capture.sv",
  "rtl/top/mlse_stats_ctrl.sv",
  "rtl/top/mlse_table_ctrl.sv",
  "rtl/top/mlse_table_init.sv",
  "rtl/top/mlse_top.sv",
  "rtl/top/mlse_top_boot.sv",
  "rtl/top/mlse_top_collect.sv",
  "rtl/top/mlse_top_input.sv",
  "rtl/top/mlse_top_lane.sv",
  "rtl/top/mlse_top_output.sv",
  "rtl/top/mlse_top_reorder.sv",
  "rtl/top/mlse_top_second.sv",
  "rtl/top/mlse_top_step.sv",
  "rtl/top/mlse_top_symbuf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mlse_tb",
  "files": [
   "tb/mlse_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +reg_period_ns=5.0",
   "+test=swap +reg_period_ns=5.0",
   "+test=stalls +reg_period_ns=5.0",
   "+test=sparse +reg_period_ns=5.0",
   "+test=core_reset +reg_period_ns=5.0",
   "+test=reg_reset +reg_period_ns=5.0",
   "+test=both_resets +reg_period_ns=5.0",
   "+test=registers +reg_period_ns=5.0",
   "+test=fullscale +reg_period_ns=5.0",
   "+test=zero_error +reg_period_ns=5.0",
   "+test=target +reg_period_ns=5.0",
   "+test=ambiguous +reg_period_ns=5.0"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/mlse_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_128x64",
  "mlse_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "mk/flow.mk",
  "sdc": [
   "constraints/mlse_top_900.sdc"
  ]
 },
 "goal": {
  "figure": "bench_decisions_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
