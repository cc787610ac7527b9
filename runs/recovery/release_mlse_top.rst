.. Written by flow/figure_compare.py: mlse_top against mlse_top's rows in runs/baseline/record.csv.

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
     - 5274.3
     - 4880.54
     - -393.762
     - designed (4880.5 within 105)
     - The top's placed cells fall from 34,588 to 29,260: hold buffers on scan paths from 1,852 to 114 with the stitch along the clock tree, all hold buffers from 3,422 to 1,273, the planned trees' 878 buffers take the place of placement repair, whose three classes fall from 6,279 to 2,312, and power recovery downsizes 1,833 data-path cells.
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
     - 0.010712
     - 0.012926
     - +0.002214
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
     - 176.364
     - 175.708
     - -0.655974
     - within (within 3.53)
     - 
   * - setup_slack_ns
     - 0.128575
     - 0.062568
     - -0.066007
     - designed (0.062575 within 0.025)
     - The worst path moves from rst_n under its max_delay to the symbol inputs (sym_data[100] into u_input.data_q[100]): the path carries five hold buffers and the 25 ps input pad, 270 ps at SS, and its capture register is clocked 60 ps ahead of the register that the input budget counts from; +62.6 ps stays above the +25 ps floor.
   * - synth_cells
     - 22886
     - 22873
     - -13
     - within (within 458)
     - 
   * - timed_endpoints
     - 34878
     - 34878
     - +0
     - within (within 698)
     - 
   * - wire_length_um
     - 528593
     - 541346
     - +12752.6
     - designed (541346 within 1.06e+04)
     - The planned trees carry the constants, the tiles' acc_data and the scan enable through fixed repeater sites in the vertical channels and corridors instead of the shortest paths that placement repair buffered: global routing reads 623,551 um against 605,658 um for the same flow without them (3b2f467).
