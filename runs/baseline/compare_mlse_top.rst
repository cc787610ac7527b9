.. Written by flow/figure_compare.py: mlse_top against mlse_top_freeze's rows in build/compare/record-1.2.1.csv.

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
     - 5275.76
     - 5274.3
     - -1.45958
     - within (within 106)
     - 
   * - core_area_um2
     - 149820
     - 149820
     - +0.2892
     - within (within 3e+03)
     - 
   * - die_area_um2
     - 153390
     - 153390
     - +0.40632
     - within (within 3.07e+03)
     - 
   * - excepted_endpoints
     - 300
     - 300
     - +0
     - within (within 0.02)
     - 
   * - exceptions
     - 16
     - 16
     - +0
     - within (within 0.02)
     - 
   * - hold_slack_ns
     - 0.012198
     - 0.010712
     - -0.001486
     - within (within 0.025)
     - 
   * - max_delays_ns
     - 6.25
     - 6.25
     - +0
     - within (within 0.125)
     - 
   * - period_ns
     - 1.25
     - 1.25
     - +0
     - within (within 0.025)
     - 
   * - power_mw
     - 176.469
     - 176.364
     - -0.105049
     - within (within 3.53)
     - 
   * - setup_slack_ns
     - 0.068358
     - 0.128575
     - +0.060217
     - designed (0.128558 within 0.025)
     - The worst path is the same symbol input in both (sym_data into u_input.data_q), whose budget counts from the clock tree's mean arrival. The rebuilt tree brings the input register 25 ps nearer that reference (reference 430.6 ps and input register 380.6 ps at SS, against 506.7 and 431.6 ps in release 1.2.1), and hold repair leaves a chain 36 ps shorter on the input (210.7 ps, five buffers, against 246.5 ps).
   * - synth_cells
     - 22886
     - 22886
     - +0
     - within (within 458)
     - 
   * - timed_endpoints
     - 34878
     - 34878
     - +0
     - within (within 698)
     - 
   * - wire_length_um
     - 537477
     - 528593
     - -8884.07
     - within (within 1.07e+04)
     - 
