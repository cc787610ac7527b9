Crosstalk at the tile, the top and flat
=======================================

Runs: ``make crosstalk`` and ``make crosstalk-fail`` on the release 1.0
layouts (12f38e9, rebuilt from that flow) and on the release 1.1 layouts
(f8e7899, the release run), each on the flow's own extraction, which keeps the
coupling capacitances. Setup is timed at SS on late edges and hold at FF on
early edges, in func and shift, at the tile, the top and flat (the top with its
eight tile copies). The limit is derived in ``doc/plan.rst`` (Crosstalk).

Method
------

Each case is timed three ways.

- Plain, on the extraction as it is, with each coupling counted once as ground
  capacitance. This is how sign-off times.
- With the router's crosstalk terms (``tools/coupling.tcl``), which slow late
  edges and speed early ones by each net's share of wire and by the routed
  neighbours whose timing windows meet it. They need the layout, so the tile
  and the top are timed with their databases loaded. The flat design has no
  layout: it reads each level's delays with coupling as SDF, without the
  stages at the tiles' pins, which it times itself (10,676 arcs), and each
  endpoint keeps the larger of its own check margin and its level's.
- Under the classic bound, in a session of its own: every coupling counts
  twice on late edges and not at all on early ones (``read_spef -max`` and
  ``-min`` with a coupling factor of 2 and 0), on data and clock paths alike,
  with no timing windows. The common part of a check's two clock paths is
  credited. The flat design reads the tile's extraction under each copy.

Three findings shaped this. The router's terms do not follow the extracted
coupling capacitances: with every coupling turned into ground capacitance of
the same value the tile's timing with the terms did not change. They are far
more pessimistic than the classic bound on data paths (302 ps over the 14
stages of the release 1.0 top's worst path, against 46.7 ps of slack left under
the classic bound). And they never move a clock edge, so the clock nets are
judged by the classic bound alone: with only the clock nets' couplings doubled
on late edges and dropped on early ones, each hold check's loss of slack
against plain timing is taken, with the common clock path credited.

The verdict also sorts the hold checks of each level into classes by their
two ends and prints the worst loss of each class and the number of checks
over 4 ps. A check is classed by the first of these that fits:

=========================  ===================================================
class                      ends
=========================  ===================================================
tile boundary              a tile's pin or a register inside a tile, and a top
                           register or port (at the tile level, a tile port)
tile to tile               two tiles' pins at the top
lockup hop                 a lockup latch
cross-band step registers  a step register (``step_west``, ``step_east``,
                           ``step_south``, ``step_tile[*]``) and a register of
                           another band
cross-band scan hops       an SI pin fed from another band
within-band scan hops      an SI pin fed from the same band
inside one tile            two registers of one tile copy (flat only)
others                     the rest, top ports included
=========================  ===================================================

A top register's band follows from its place in the top's DEF against the
tile array: west, east, south, or the centre channels between the tiles. At
the tile level the whole tile is one band. The bound itself is judged as
before, on the worst check of each run.

Per net, ``build/checks/crosstalk/nets_{tile,top,flat}.txt`` list the 20 nets
with the largest coupled share (coupling over wire and coupling, nets of 1 fF
or more), the 20 with the largest change of their stage with coupling (the
shift at the worst load less the shift at the driver's inputs, late edges at
SS and early edges at FF; data nets by the router's terms, clock nets by the
classic bound), clock nets first, and the charge-sharing figure of the nets
into D, SI and SE pins, clock-gate enables and memory pins.

Results
-------

Worst slack in ps, plain, with the router's terms and under the classic bound.

=====  =====  =====  ======  ======  =======  ======  ======  =======
                     release 1.0              release 1.1
-------------------  -----------------------  -----------------------
level  mode   check  plain   router  classic  plain   router  classic
=====  =====  =====  ======  ======  =======  ======  ======  =======
tile   func   setup    88.4    34.1     75.9   100.6    58.9     93.4
tile   func   hold      9.3     1.5      5.3     9.7     9.0      9.0
tile   shift  setup  3697.7  3657.6   3686.3  3686.6  3662.2   3670.4
tile   shift  hold      9.3     1.5      5.3     9.7     9.0      9.0
top    func   setup    57.6   -70.9     46.7    59.0    30.4     11.1
top    func   hold     10.5     3.8      0.1    12.7     9.4      2.4
top    shift  setup  4096.9  3771.7   3926.6  4217.9  4148.1   4193.6
top    shift  hold     10.5     6.4     -1.8    12.7    10.5      2.4
flat   func   setup    57.6   -70.9     31.7    74.7    46.1     26.0
flat   func   hold      9.3     3.4      0.1     9.7     9.0      2.4
flat   shift  setup  4077.6  3752.4   3878.1  4218.5  4148.7   4194.0
flat   shift  hold      9.3     3.8    -11.6     9.7     9.0      2.4
=====  =====  =====  ======  ======  =======  ======  ======  =======

On release 1.0 the top missed setup with the router's terms by 70.9 ps (TNS
-566.6 ps), on the ``reg_clk`` to ``clk`` paths from ``core_addr[9]`` into
``u_access.rdata``, and shift hold under the classic bound by 1.8 ps at the top
(``scan_in[15]`` into ``u_tile7``) and 11.6 ps flat. Release 1.1 passes every
case. Its tightest are the top's setup under the classic bound, +11.1 ps from
``sym_data[72]`` into ``u_input``, and hold under the classic bound, +2.4 ps on
the scan path from ``g_lane[3].u_lane.sym_b[13]`` into ``step_tile[2]``.

The clock nets' loss of a hold check's slack, classic bound on the clock nets
alone, in ps (bound 4 ps):

=====  ===========  ===========  ====================================================
level  release 1.0  release 1.1  worst check on release 1.1
=====  ===========  ===========  ====================================================
tile   5.85         7.32         ``constants_load[0]/D``
top    24.23        33.14        ``step_tile[2]/SI``, launched from ``g_lane[3]``
flat   27.83        33.14        as at the top
=====  ===========  ===========  ====================================================

The bound is missed at both levels on both releases, and listed in
``signoff/pending``. The worst checks join registers whose clock paths part
near the root, so almost the whole insertion delay lies outside their common
path, and release 1.1's tree is about 45 ps longer. Their slack covers the
loss: the same checks keep +2.4 ps under the whole classic bound. The spaced
rule halved each trunk net's own change: the largest change of one clock
net's stage at the top fell from +10.2 and -6.4 ps (``clknet_6_2_0_clk``, 176
um on M6 and M7 over the tiles) to +5.2 and -3.3 ps.

Largest figures per net:

==========================================  =================  =================
figure                                      release 1.0        release 1.1
==========================================  =================  =================
coupled share, clock net, top               43.6%              56.0% (24 um)
coupled share, data net, top                86.3% (93 um       84.6% (16 um
                                            over u_tile4)      on M3)
coupled share, clock net, tile              28.1%              29.9%
coupled share, data net, tile               70.4%              80.4%
clock stage change, top, late / early (ps)  +10.20 / -6.43     +5.18 / -3.31
clock stage change, tile, late / early      +1.37 / -0.79      +1.57 / -1.16
data stage change, top, late / early (ps)   +155.2 / -33.1     +153.3 / -36.1
data stage change, tile, late / early       +82.1 / -18.4      +78.5 / -19.3
charge-sharing figure, top (of 0.7 V)       78.2%, 548 mV      79.9%, 559 mV
charge-sharing figure, tile                 70.0%, 490 mV      80.4%, 563 mV
==========================================  =================  =================

The largest late data changes are on scan nets from ``SDFHx1`` outputs, which
the router's terms slow most. The coupled share is a property of the kit's
tight pitch as much as of the routing: on release 1.1 the nets with the largest
share are short local nets, no longer the 90 to 100 um branches over
``u_tile4``.

Clock routing rule
------------------

Runs: ``make top-backend``, ``make crosstalk -j3``, ``make clock-report`` and
``signoff run signoff/mlse_{tile,top}.toml --only slack -j 4`` on the layouts
built from 2416084 (baseline) and after each attempt of this change, each in
the same build folder. The baseline is the flow's own build of 2416084, not the
release 1.1 layout of the tables above, so its top figures differ (37.70 ps
against 33.14 ps, and the classic bound misses hold at the top by 6.9 ps).

A check loses the clock nets' coupling along the part of its two clock paths
that they do not share. At the top most checks join registers whose paths
part within the first levels of the tree, about 420 ps deep at SS, and the
trunk nets run 150 to 270 um in the channels beside other nets. Under the
rule of twice the LEF's spacing a third of a trunk net's capacitance was
still coupling (``clknet_3_2__f_clk``, 225.8 um, 34.9%), and the extraction
still counts a neighbour two tracks off on M6 (1.6 fF over 35 um beside
``clknet_5_5_0_clk``). The tile's worst check starts at an input port, whose
launching clock is ideal, so it loses the coupling of the whole capturing
path. Checks between the tile's own registers lost at most 3.72 ps.

On M4 to M7 the pitch is twice the width, so a rule spacing of s keeps the
nearest neighbour on the grid ceil((s + w) / p) p - w away. Twice and three
times the LEF's spacing both leave one free track, four times leaves two. We
used four times the spacing in every attempt.

1. The tile's nets above the leaf level get the rule on M4 and M5 in
   ``flow/cts.tcl`` (25 nets, the tree builder's root nets included).
2. The top's rule goes from twice to four times the spacing on M4 to M7
   (169 nets: trunk, tile taps, memory branches and the register port's tree).
3. The leaf nets get the rule too. On both levels at once the router left a
   loop on M1 on a net into a clock gate's clock pin (``clknet_leaf_0_clk`` in
   the tile, ``clknet_leaf_16_clk`` at the top), which ``check_wiring``
   rejects, so those nets keep the tree builder's rule. The top then built a
   different tree from the tile's new views (insertion 474.9 ps, and one
   326 um trunk net, ``clknet_6_1__f_clk``, moved a memory clock by 8.45 ps),
   so we judged the leaf rule again at the top alone over the tile of attempt
   1 (3b). Its top tree is that of attempt 2 and only the rule differs.

We keep attempts 1, 2 and 3b. Worst loss of a hold check (ps) and the checks
over 4 ps, worst over func and shift:

=====  =========================  ==========  ==========  ==========  ==========  ==========
level  class                      baseline    1           2           3           3b (kept)
=====  =========================  ==========  ==========  ==========  ==========  ==========
tile   tile boundary              7.32 / 167  2.64 / 0    2.64 / 0    2.11 / 0    2.64 / 0
tile   within-band scan hops      3.34 / 0    1.56 / 0    1.56 / 0    1.80 / 0    1.56 / 0
tile   others                     3.72 / 0    1.67 / 0    1.67 / 0    1.85 / 0    1.67 / 0
top    tile boundary              28.71 /     37.36 /     19.51 /     20.07 /     16.57 /
                                  1382        1373        1359        1243        1361
top    tile to tile               0.61 / 0    0.60 / 0    0.42 / 0    0.06 / 0    0.27 / 0
top    lockup hop                 16.45 / 1   16.22 / 1   8.83 / 1    9.52 / 1    7.82 / 1
top    cross-band step registers  30.17 / 9   26.18 / 9   15.18 / 9   16.27 / 7   12.61 / 9
top    cross-band scan hops       29.14 / 24  27.95 / 25  15.71 / 23  21.68 / 20  12.45 / 23
top    within-band scan hops      37.70 /     30.21 /     17.11 /     18.12 /     16.03 /
                                  1197        1495        1153        392         870
top    others                     34.06 /     39.66 /     20.24 /     27.57 /     17.84 /
                                  2858        3212        2647        1035        2021
flat   tile boundary              35.49 /     35.49 /     17.37 /     20.03 /     13.78 /
                                  1373        1347        1336        1280        1336
flat   inside one tile            3.72 / 0    1.67 / 0    1.67 / 0    1.85 / 0    1.67 / 0
flat   others                     34.06 /     36.51 /     16.83 /     25.76 /     13.49 /
                                  2858        3212        2610        1035        2021
=====  =========================  ==========  ==========  ==========  ==========  ==========

The flat design's lockup, step and scan classes equal the top's, and it has
no tile to tile check. Other figures of the same runs (sign-off slack from
the partial runs, the rest from ``make crosstalk``, ``make clock-report`` and
the router's logs; attempt 3 had no sign-off run):

==========================================  ========  ========  ========  ========  ========
figure                                      baseline  1         2         3         3b
==========================================  ========  ========  ========  ========  ========
tile setup SS / hold FF, sign-off (ps)      +111.6 /  +111.6 /  as 1      \-        as 1
                                            +9.7      +11.7
top setup SS / hold FF, sign-off (ps)       +128.6 /  +64.6 /   +61.2 /   \-        +62.5 /
                                            +10.7     +12.0     +12.1               +12.1
top hold FF, classic bound (ps)             -6.9      -4.0      +2.7      -0.1      +3.8
top setup SS, router's terms (ps)           +93.5     +13.1     +4.0      +20.7     +3.9
top setup SS, classic bound (ps)            +89.5     -13.6     +6.7      +5.1      +14.7
tile insertion SS, mean / spread (ps)       190.2 /   188.7 /   as 1      188.9 /   as 1
                                            10.8      12.1                11.5
top insertion SS, mean / spread (ps)        417.0 /   448.5 /   440.8 /   474.9 /   441.4 /
                                            66.9      53.2      53.2      52.9      52.8
top clock wire (um)                         17,726    17,749    17,779    16,643    17,860
tile / top wire (um)                        112,808   112,862   as 1      112,958   as 1
                                            528,592   536,395   537,061   534,946   537,449
tile / top global route overflow            0 / 0     1 / 0     1 / 0     1 / 0     1 / 0
router violations, tile / top               0 / 0     0 / 0     0 / 0     0 / 0     0 / 0
==========================================  ========  ========  ========  ========  ========

The tile's insertion is the late arrival at its 5,552 register clock pins in
``make crosstalk``'s plain timing at SS, the top's is ``clk`` at its 7,122
registers from ``make clock-report``. The rule on the tile's upper levels
halved the worst loss of every tile class and brings the tile under the bound.
Four times the spacing at the top halved the loss of every top class. The leaf
nets' rule took 1 to 3 ps more from each top class and cut the checks over
4 ps among the top's scan hops within a band from 1,153 to 870. It moves leaf
wire from M4 and M5 to M2 and M3, where the rule does not apply (M2 and M3
carry 6,218 um of ``clk`` against 5,155 um in attempt 2).

Two figures moved with the top's tree rather than with the rule. Attempt 1
changed only the tile, and the top built from its new views lost 64 ps of
setup at SS on the symbol inputs (``sym_data[110]`` into
``u_input.data_q[110]``) and gained 31 ps of insertion. The top's setup with
the router's terms is now +3.9 ps (``dec_ready`` into ``u_output.dec_valid``),
against +93.5 ps on the baseline. Both stay positive, and sign-off setup keeps
+62.5 ps.

The tile's global route ends with one track over on one M2 edge beside its
clock gate, among the wires of ``_05553_`` and its neighbours, which the
detailed router closes with no violation. At the top, the 15 nets into clock
gates keep the tree builder's rule of twice the spacing (210 um of M6 and
145 um of M7), and ``make ndr-spacing`` passes at both levels.

What remains at the top and flat is the coupling of ruled wire on the longest
uncommon paths: each 150 to 270 um trunk stage still moves an edge by 1.5 to
2.7 ps at FF, with 13 to 24% of its capacitance still coupling at four times
the spacing. Each class needs the uncommon part of its clock paths shortened
rather than more spacing.

- Tile boundary (top register or port to a tile pin, and back): the paths
  part above the tile's clock pin, which is tapped about 195 ps ahead of the
  top's registers. The tile's rule helps only its own part (flat), and a
  restitch of the top's chains does not reach these checks. The tap and the top registers beside each tile would have to
  share a branch below the root, or the top's tree would need fewer levels.
- Tile to tile: only a tile's own chains leave and re-enter it, under 1 ps.
- Lockup hop: the latch joins ``clk`` and ``reg_clk``, whose trees share no
  wire, so no routing rule removes the loss.
- Cross-band step registers: ``u_step.step`` feeds a copy in every band, so
  the paths part at the root by design. A copy launched from the branch of
  its own band, or a retimed decision, would bound it.
- Cross-band scan hops: the restitch that keeps each chain inside one band
  removes all but the segment ends.
- Within-band scan hops: a restitch along the tree's leaves gives neighbouring
  flops the same leaf buffer and most of their path.
- Others: 223 port checks in func, whose ideal launching clock leaves the
  whole capturing path uncommon (``sym_valid``, ``dec_ready``, the resets),
  and 8,585 register checks in the bands. The first need the ports' hold
  budgets to count the clock nets' coupling, the second a tree that clusters
  connected registers under one branch.

What the analysis leaves out
----------------------------

- Glitches on quiet nets. Neither model computes them, and the kit's Liberty
  gives no noise immunity. The charge-sharing figure reads high, since it has
  no holding driver and no pin capacitance (the SPEF has none), and nothing
  judges it.
- Coupling between the top's wires and the tiles' own wires under them, which
  neither extraction holds, because the top is extracted over the tile's
  abstract. On release 1.1 no top signal runs over a tile, which leaves the
  wires along the tiles' edges.
- Crosstalk inside the tiles at the top level, whose timing views were written
  without it. Only the flat runs contain it.
- Slew degradation. Both models move delays only.
- A factor of 2 bounds aggressors no faster than the victim. A neighbour with a
  sharper edge can exceed it.
- At the flat level the router's terms take each level's timing windows, and
  the check margins at endpoints that several clocks reach are estimated.

Spoiled cases
-------------

``make crosstalk-fail`` fails each case on both builds: the tile with four
times its coupling misses setup with the router's terms and under the classic
bound (release 1.1: -26.5 and -26.6 ps), the top with nine nets in ten left out
of its extraction stops both sessions (32,481 loaded nets without parasitics),
and the top with eight times its clock nets' coupling loses 235.9 ps of a hold
check to them. Because both releases already miss the clock bound, the last
case shows only that the bound follows the clock nets' couplings. On the layouts
of the clock routing rule the cases give -59.4 and -33.3 ps, 34,889 loaded
nets without parasitics and 129.80 ps. A fourth case cuts one row of the top's
loss by check to its endpoint, and the verdict stops on it (row not
understood).

Run time
--------

``make crosstalk`` takes about 5 minutes with ``-j3`` and four threads a
session (6 to 8.5 minutes with the loss by check): 24 sessions, of which the flat ones take 80 to 100 s with the router's
terms and about 40 s under the classic bound.
