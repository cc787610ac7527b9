Release 1.3 recovery steps
==========================

Each step was built from a clean build folder or on the one before it with
``make top-backend`` (flow at 4 threads), then judged by a sign-off run of
the checks that give the layout's main figures (``make step-signoff``:
``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``,
``exceptions``, ``electrical``, ``clocks``) and compared with the baseline's
rows (``make step-compare``, ``runs/baseline/record.csv``). The bench's
figures come from the RTL, which no step changes, so these runs leave them
out. The step records are ``runs/scan-leaf.rst`` (stitching),
``runs/crosstalk.rst`` (Clock routing rule) and the baseline's
``runs/baseline.rst`` (the recovery guard).

A partial run counts no tile power at the top, because a tile's run must
say PASS to be counted. The top's power figure in these runs is the SRAMs'
estimate and the top's own cells, and the table gives the power that
release 1.3 aims at, eight tiles and the top's own cells, worked out from
the two runs.

Steps
-----

- **scan** (1f52b64, sign-off of the layouts built at that change): the
  chains follow the branches of a trial clock tree.
- **power** (62eb807 on top of scan): the power recovery stage on the
  routed databases.
- **integrated** (f0da8c3): scan and power with the clock routing rule of
  e9ebbc8 and the tile chains' entries by clock arrival. It is the candidate
  whose whole sign-off run is reported in the last section.

==============================================  =========  =========  =========  ============
figure                                          baseline   scan       power      integrated
==============================================  =========  =========  =========  ============
tile setup SS / hold FF (ps)                    +111.6 /   +96.3 /    +79.4 /    +81.2 /
                                                +9.7       +11.8      +11.4      +12.5
top setup SS / hold FF (ps)                     +128.6 /   +43.0 /    +78.3 /    +110.6 /
                                                +10.7      +11.2      +11.2      +10.5
tile hold buffers on scan paths                 46         12         12         10
top hold buffers on scan paths                  1,852      171        \-         134
top placed cells                                34,588     33,659     \-         32,218
top placement-repair buffers (three classes)    6,279      \-         \-         6,043
tile power (mW)                                 12.05      12.03      12.01      12.02
top's own power (mW)                            16.41      16.09      16.24      15.73
power less the SRAMs (mW)                       112.81     112.36     112.29     111.88
==============================================  =========  =========  =========  ============

Figures from ``make step-compare`` (``runs/recovery/STEP/compare_*.txt``),
``make cell-growth cell-growth-tile`` and the power check's figures of each
run. The power step's build was rebuilt before its cells were counted, so
its column has no counts. Every step
compare passed: the figures lie within the record's tolerance of the
baseline or are named with their cause in ``runs/recovery/STEP/``.

Power recovery
--------------

The stage (``flow/recover.tcl``) leaves the clock network, lockup latches,
synchronizers, port registers and planned repeaters alone (308 cells in the
tile and 601 at the top of the integrated build) and gives every other cell
whose worst path keeps more than the guard the next smaller drive of its own
function and threshold, most slack first. A change stands while the worst
path through the cell keeps 45 ps at SS with the router's crosstalk terms,
hold through it and its drivers stays positive, and no slew, capacitance or
fanout limit breaks; after the changed cells' nets are routed again, a cell
whose path fell under the guard is taken back. The integrated build keeps
1,344 changes in the tile and 3,401 at the top, and ``make recovery-check``
finds each in the layout with its new master and none in the clock network.

Downsizing saves little here. In the tile 52% of the power is in the
registers (5,552 scan flops of the smallest size) and 16% in the clock tree,
which recovery may not touch, and the cells that can shrink are mostly
inverters and buffers of two to four times the smallest drive. A trial of
the router's own power recovery on the baseline tile saved 0.25%, and it
first sized 214 cells up. The step takes 0.04 mW from each tile.

A threshold swap pays even less. We measured it on the candidate tile with
the sign-off power check's own inputs (``signoff run signoff/mlse_tile.toml
--only power``, 12.019 mW, reproduced exactly by a scratch script that read
its layout, TT extraction, activity and clock groups), swapping cells in
memory with timing ignored, so each figure is an upper bound:

=============================================  ========  ============
swap, every candidate cell                     cells     saving (mW)
=============================================  ========  ============
flops, LVT and SLVT to RVT                     111       0.009
data-path logic, SLVT to LVT                   513       0.015
data-path logic, LVT to RVT                    1,586     0.030
data-path logic, SLVT and LVT to RVT           2,099     0.052
=============================================  ========  ============

Synthesis already maps 5,441 of the tile's 5,552 flops and 20,177 of its
22,276 logic cells to RVT, the highest threshold of the kit, and the LVT
power that is left sits in the clock tree (1.93 mW), which recovery may not
touch. Eight tiles could gain 0.5 mW at most against the 4.7 mW gap, so no
threshold step was added.

Candidate
---------

Runs: ``make signoff-tile signoff-top`` at f0da8c3 (tile SIGNOFF PASS, 28
passed; top SIGNOFF OPEN, 29 passed with only the record open), ``make
compare COMPARE_WITH=baseline`` on their reports, and ``make crosstalk`` on
the same layouts. Against the baseline, 14 of the tile's figures and 15 of
the top's pass the compare, with two differences named in
``runs/recovery/differences/``: the tile's setup (+81.2 ps, power recovery)
and the top's cell area (-281.3 um2, 2,370 fewer placed cells). Every figure
of both reports is in ``runs/recovery/candidate_*.csv``.

==================================  ===========  ===========
power at TT, ``workload`` (mW)      baseline     candidate
==================================  ===========  ===========
tile: clock tree                    1.94         1.94
tile: registers                     6.31         6.30
tile: combinational cells           3.81         3.78
tile: leakage (in the above)        0.008        0.008
top's own: clock tree               4.26         4.05
top's own: registers                7.54         7.51
top's own: combinational cells      4.62         4.17
eight tiles and the top's own       112.81       111.88
==================================  ===========  ===========

``make crosstalk`` on the candidate: every setup and hold slack stays
positive with the router's terms and under the classic bound (hold +3.8 ps
at the top, +4.2 ps flat, +10.1 ps in the tile). The clock nets' loss of a
hold check is 2.81 ps in the tile and 18.03 ps at the top (a tile boundary
check, ``scan_in[11]`` into ``u_tile5``), 17.75 ps flat; by class, the top's
tile boundary checks lose up to 18.03 ps (1,190 of 1,368 over 4 ps), the
lockup hop 6.61 ps, the step's cross-band registers 10.31 ps, scan hops
within a band 10.21 ps and other checks 16.06 ps (``dec_ready`` into
``u_output``).

Planned trees, taken back
-------------------------

A first version of the planned long nets (c4d0d3f) built the constants,
their loads, the statistics take and the step fan-out as buffer trees along
the vertical channels before placement repair: a BUFx6f at the foot of each
channel for each constant bit, driving the column's lower and upper tile,
with the bus's own output inverter sized up and fixed in the south band, and
timing-driven placement keeping no buffers of its own. On the integrated
layout (``make top-backend`` at c4d0d3f):

- the three placement-repair classes and the planned trees came to 3,068
  buffers (6,279 in the baseline, aim 3,221), the top's placed cells to
  28,645 and its scan hold buffers to 35;
- ``make crosstalk`` kept every data-path slack positive (hold under the
  classic bound +10.3 ps top, +8.3 ps flat) and left the clock nets' loss at
  15.87 ps top, 16.89 ps flat;
- ``make channel-usage`` found the middle vertical channel's M5 at 102.8% of
  its usable tracks and the channel between the rows at 113.9% on M4 at
  global route, against the baseline's 4 tracks of overflow;
- the top's whole sign-off run (3df1b89) failed ``electrical``: slew 341 ps
  against 320 ps at ``planned_cst_q536/A``, where a column's BUFx6f drives
  about 210 um of M4 and M5 to the upper tile. Its power was 175.56 mW
  against the candidate's 175.43 mW.

The change was taken back (0b41711). A second version (5a62824) split the
constants' trunks at the inner feet, which cleared the slew (301 ps worst),
and planned the scan enable and the lower tiles' ``acc_data`` as well,
which brought the count to 3,050. Its clock tree, however, left the symbol
inputs' registers without a margin that keeps both their hold under the
classic crosstalk bound and their setup with the router's terms, so it was
taken back too (22510e8). ``runs/planned-trees.rst`` has both versions.

What followed
-------------

The candidate's layout went into release 1.3's first release run (ee57926),
whose top pins had moved. The released layout differs from the candidate in
three steps, each in its own record: the pins at release 1.2.1's places and
a 25 ps input margin that recovery keeps (``runs/pins.rst``), and the
planned trees' third version (``runs/planned-trees.rst``). Its figures
against the baseline are in ``runs/release-1.3.rst``.

- Power: the release's 112.14 mW misses the aim of 107.2 mW (5% below
  112.9 mW) by 4.9 mW. Registers and clock trees hold most of it, and
  recovery may not touch them. ``signoff/pending`` lists it.
- The planned long nets meet the aim in the release (3,190 buffers against
  3,221).
- The clock nets' loss of a hold check stays above 4 ps at the top and flat
  (``runs/crosstalk.rst``, ``signoff/pending``).
