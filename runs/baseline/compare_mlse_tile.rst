.. Written by flow/figure_compare.py: mlse_tile against mlse_tile's rows in build/compare/record-1.2.1.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2.1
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
     - 4481.82
     - 4494.05
     - +12.2317
     - within (within 89.6)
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
     - 0.008691
     - 0.009742
     - +0.001051
     - within (within 0.025)
     - 
   * - period_ns
     - 1.25
     - 1.25
     - +0
     - within (within 0.025)
     - 
   * - power_mw
     - 12.0388
     - 12.0493
     - +0.010458
     - within (within 0.241)
     - 
   * - setup_slack_ns
     - 0.097641
     - 0.11162
     - +0.013979
     - within (within 0.025)
     - 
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
     - 113054
     - 112808
     - -245.913
     - within (within 2.26e+03)
     - 
