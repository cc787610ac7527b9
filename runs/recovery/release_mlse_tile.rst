.. Written by flow/figure_compare.py: mlse_tile against mlse_tile's rows in runs/baseline/record.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - this-run
     - change
     - judged
     - designed difference
   * - bench_cycles
     - 3415
     - 3415
     - +0
     - within (within 68.3)
     - 
   * - bench_decisions_per_cycle
     - 8
     - 8
     - +0
     - within (within 0.16)
     - 
   * - cell_area_um2
     - 4494.05
     - 4475.36
     - -18.6898
     - within (within 89.9)
     - 
   * - core_area_um2
     - 7422.97
     - 7422.97
     - -0.0004
     - within (within 148)
     - 
   * - die_area_um2
     - 7799.83
     - 7799.83
     - +0.00344
     - within (within 156)
     - 
   * - excepted_endpoints
     - 0
     - 0
     - +0
     - within (within 0.02)
     - 
   * - exceptions
     - 4
     - 4
     - +0
     - within (within 0.02)
     - 
   * - hold_slack_ns
     - 0.009742
     - 0.012543
     - +0.002801
     - within (within 0.025)
     - 
   * - period_ns
     - 1.25
     - 1.25
     - +0
     - within (within 0.025)
     - 
   * - power_mw
     - 12.0493
     - 12.0187
     - -0.0306155
     - within (within 0.241)
     - 
   * - setup_slack_ns
     - 0.11162
     - 0.081164
     - -0.030456
     - designed (0.08112 within 0.025)
     - Power recovery downsizes 1,344 data-path cells while the worst path through each keeps the 45 ps guard in the flow (with the router's crosstalk terms); the worst path at sign-off is a branch metric (distance_q into saturated) at +81.2 ps, above the +25 ps floor.
   * - synth_cells
     - 26021
     - 26021
     - +0
     - within (within 520)
     - 
   * - timed_endpoints
     - 22284
     - 22284
     - +0
     - within (within 446)
     - 
   * - wire_length_um
     - 112808
     - 111689
     - -1119.17
     - within (within 2.26e+03)
     - 
