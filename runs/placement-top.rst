Top placement
=============

Runs: ``make flow-top`` at commits d8c121e and 20e4ac9, with the tiles as
blocks seen through the placed tile's abstract and SS timing view, 4 threads.

The die is 553.72 x 277.02 um, twice as wide as tall. The six symbol buffers
stand in two columns of three on the west edge with their pins facing east,
the tiles in two rows of four in R0 with 10.8 um channels, the reorder buffers
on the east side facing the collectors, and in the south band the two tables
face each other across the solver and bus logic while the two record memories
stand one above the other facing the collection logic. The grid reaches M9.

First run
---------

Setup missed by 43.5 ps (TNS -56.1 ps), on the solver's running sums::

    u_south.u_stats_ctrl.record[64] -> u_south.u_solver.sum_r1r[31]   -43.5
    u_south.u_stats_ctrl.record[64] -> u_south.u_solver.sum_r1r[30]   -12.7

Synthesis had built the 32-bit additions as ripple chains. The fix puts the
three sums and the lag-0 pair sum on the carry-lookahead adder that the tile
uses, now in ``rtl/common``. The rerun missed by 28.1 ps on the divider's
subtraction::

    u_south.u_solver.u_divider.partial[3] -> u_south.u_solver.u_divider.partial[25]   -28.1

which now runs on the same adder as shifted + ~divisor + 1, the carry-in
carried on an extra low bit. The floorplan check also failed on one record
memory whose logic lay on the far side; the record memories were moved one
above the other east of the tables, facing west.

========================== ============ ============ =============
figure                     first        solver adds  divider
========================== ============ ============ =============
setup WNS (ps)             -43.5        -28.1        +150.0
setup TNS (ps)             -56.1        -44.9        0
hold WNS (ps), ideal clock -6.4         -6.4         -6.4
memories facing logic      11 of 12     12 of 12     12 of 12
========================== ============ ============ =============

The final run has 22,670 synthesized cells and 31,930 placed cells after
repair (16,764 taps aside). The remaining hold misses are the symbol inputs,
whose minimum input delay is zero, into their capture flops with an ideal
clock.

Not yet run: clock tree, routing and the sign-off command's timing.
