Flat timing, loop report and layout limits on the routed layouts
================================================================

Run: ``make own-checks CHECK_STAGE=final`` at commit 953f382, on the routed
tile and top and the parasitics that the sign-off command extracted for each
level; the top is linked flat with the eight tile copies, each with the tile's
parasitics under its own path, and the clocks propagated through both trees.

Flat timing, func mode:

========================= =========== =========================================================
path group                slack (ps)  worst path
========================= =========== =========================================================
setup at SS, all          +42.8       rst_n -> u_reset_sync.stage1_q
setup at SS, into tiles   +303.7      u_south.u_cst_bus.cst_i[18] -> u_tile3/constants_i[18]
setup at SS, out of tiles +362.9      u_tile3/acc_data[13] -> u_south.u_stats_capture.lag0_data[13]
hold at FF, all           +8.7        inside u_tile6, a post-filter flop to a shadow scan input
hold at FF, into tiles    +51.3       g_lane[5].u_lane.sym_b[9] -> u_tile5/symbol[23]
hold at FF, out of tiles  +32.2       u_tile3/dec[3] -> g_collect[3].u_collect.dec_q[3]
========================= =========== =========================================================

The boundary holds in both directions with margin, so tapping the tile clock
pins ahead of the top's registers by the tile's insertion delay works as the
plan intended. The placed run of the same check had missed hold at FF by
11.1 ps with ideal clocks (315 SRAM inputs and 102 input flops); the SRAM
branch and hold repair cleared all of them.

Loop report, the worst add-compare-select path (metric to metric) in each
placement at SS: +108.6 ps in all eight tiles, in pair B's Q engine. The
copies share one netlist and parasitics and the loop starts and ends inside
one tile, so the tile's clock arrival cancels and the eight figures agree.

Four-state run: every control output known from 3 cycles after each reset,
from an unknown start, after a core reset alone and after a register-port
reset alone.

Layout limits: tile utilization 60.4% after the tree and repair (58% at the
floorplan, tolerance 4 points), SLVT 2.0% of the tile's cells and 0.7% of the
top's, channels 10.80 to 10.81 um. The routed top misses the memory
orientation check on the second column of symbol buffers (9 of 12 memories
face the centroid of their logic): the lane logic and its repair buffers
settle west of that column, between the two columns, while the column's pins
face east. The placed top passed 12 of 12. Listed in ``signoff/pending``.
