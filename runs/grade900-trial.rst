900 MHz grade: trial at 1.111 ns
================================

The 900 MHz grade (``mlse_tile_900``, ``mlse_top_900``) is built from the
same RTL as release 1.3 with ``make GRADE=900``: clk at 1.111 ns, the tile's
core fixed at release 1.3's 1591 sites by 320 rows, synthesis on RVT and LVT
only, and the layout's repairs free to use SLVT where LVT cannot close a
path. The first trial (``make GRADE=900 top-backend`` at 89603ac, before the
clock gates and the symbol-input flow) decided the threshold plan, measured
the power and found the symbol inputs as the one group that misses. Slacks
are in ps at SS unless noted.

Threshold plan
--------------

The loop was synthesized alone (``mlse_acs``) at one threshold at a time and
timed on the netlist with no wires against 1.111 ns, the 30 ps uncertainty
and the 5% late derate (``make GRADE=900 loop-thresholds``).

=========  ===========  =======  =====================
threshold  arrival      slack    cells on the path
=========  ===========  =======  =====================
RVT        970.1        +81.9    17
LVT        902.5        +169.6   16
SLVT       787.7        +283.1   19
=========  ===========  =======  =====================

The loop closes in RVT alone, so no loop cell needs SLVT and no change of
structure is needed. Synthesis therefore maps to RVT and LVT, and SLVT comes
only from repair.

Cells by threshold on the routed levels (``make GRADE=900 threshold-cells``):

=========================  ===============  ===============  ===============
level, run                 RVT              LVT              SLVT
=========================  ===============  ===============  ===============
tile, release 1.3          25,618 (91.6%)   1,836 (6.6%)     523 (1.9%)
tile, trial                25,139 (89.1%)   2,475 (8.8%)     612 (2.2%)
tile, with the gates       23,609 (86.7%)   2,922 (10.7%)    715 (2.6%)
top, trial                 26,459 (88.3%)   1,633 (5.5%)     1,860 (6.2%)
top, with the gates        20,723 (84.3%)   2,430 (9.9%)     1,433 (5.8%)
=========================  ===============  ===============  ===============

Every level stays well under the plan's 15% SLVT. Most of the top's SLVT
cells are hold buffers of the symbol inputs (four SLVT BUFx2 a path in the
trial).

Tile area
---------

The 900 MHz tile has release 1.3's core, so its cells must fit in 127 um2
over release 1.3's 4,475.4 um2 (4,602.4 um2). The trial's tile holds
4,509.3 um2 (+33.9) at 60.7% of its rows, and with the clock gates 4,416.7
um2 at 59.5%, both within 58% +- 4.

Worst paths by group
--------------------

Placement (ideal clocks, placement estimate) and global route (propagated
clocks), from ``timing_groups.rpt`` and ``routed_groups.rpt`` of each level:

==================  ===========  ==========  =========================================
group               placement    global      worst endpoint at global route
                                 route
==================  ===========  ==========  =========================================
tile loop           +68.7        +30.5       ``u_engine_q.u_acs.metric[39]``
tile registers      +27.5        +33.9       ``u_survivor.best[0]``
tile inputs         +307.5       +131.6      ``branch_diff[165]`` (scan input)
tile outputs        +147.3       +148.4      ``scan_out[2]``
symbol inputs       \-           -69.1       ``u_input.data_q[16]``
decision ready      \-           +13.1       ``u_output.dec_data[23]``
decision outputs    \-           +191.3      ``dec_valid``
SRAM reads          \-           +433.1      ``u_south.u_access.rdata[16]``
SRAM writes         \-           +272.1      ``u_symbuf3.u_macro/wd_in[64]``
constants           \-           +59.2       ``u_tile3/cst_q[31]``
tile outputs (top)  \-           +127.1      ``u_stats_capture.lag0_data[6]``
top registers       \-           +116.5      ``u_south.u_access.rdata[21]``
==================  ===========  ==========  =========================================

Only the symbol inputs miss. After routing the top missed by 27.9 ps on
``sym_data[16]`` into ``u_input.data_q[16]``: mean clock arrival 436.9 ps,
input buffer 20 ps, nine hold buffers (about 237 ps) and the capture clock
27 ps ahead of the mean. The window and its fix are in ``doc/plan.rst``
(Symbol-input window at 1.111 ns) and ``runs/grade900-top.rst``.

``make GRADE=900 crosstalk`` on the trial's layouts gave, with the router's
terms and under the classic bound, top setup -71.9 and -62.2 ps and flat
setup -74.1 and -64.0 ps, all on the symbol inputs; flat hold in shift -3.1
ps under the classic bound; and a clock-net loss of 24.92 ps at the top and
21.86 ps flat (2.98 ps in the tile), against 4 ps.

Power
-----

``signoff run signoff/mlse_tile_900.toml --only power`` on the trial's tile
gave 13.68 mW at TT on ``workload`` at 1.111 ns, against 12.02 mW at 800 MHz.
Frequency alone would give 13.52 mW, so threshold and sizing add 0.16 mW a
tile, 1.3 mW for the eight tiles. The registers and the clock tree grew by
12% and 16%. The top's own power run needed the bench's register clock at
5.0 ns and failed until the bench took it (``period/reg_clk``); scaled from
release 1.3 (96.2 mW of tiles, 63.5 mW of SRAMs and 16.0 mW of the top's own
cells, each times 1.125, with the tiles' measured 109.4 mW), the trial would
take about 199 mW, over the 197.7 mW target. The clock gates of
``runs/register-power.rst`` were estimated at 18.1 mW at 900 MHz; the full
pass measures them (``runs/grade900-pass.rst``).
