Planned trees in the channels
=============================

Runs: ``make top-backend``, ``make cell-growth``, ``make channel-usage`` and
``signoff run signoff/mlse_top.toml --only slack,electrical -j 4``, 4 threads,
on the work tree at 2416084. The baseline is the same tree with the channel
report alone added; it reproduced the committed layout's cell counts exactly.
The planned layout is that tree with the changes below. The tile is unchanged
(its final DEF and routed views have the same sums).

Cause
-----

Placement repair put 6,279 buffers on the baseline top (5,588 ``rebuffer``,
554 ``load_slew``, 137 ``max_length``, counting those that the finished layout
still holds). We traced each to the driver of its tree and to the pins it ends
at (symbol-buffer nets are those driven from ``u_symbuf``):

=============================================  ========
nets                                           buffers
=============================================  ========
symbol buffers' write data, captures, tags        1,522
top-level select logic in the west band           1,348
``cst_i`` and ``cst_q`` to the eight tiles        1,235
upper tiles' ``acc_data`` to the south band         264
lower tiles' ``acc_data``                           246
``scan_en``                                         211
constant generator                                  188
all others (lanes to tiles, decisions, ...)       1,265
=============================================  ========

The constants were the one large group that runs up the channels. Each bit was
a chain of up to 17 small buffers, placed while timing-driven placement was
still half spread: ``cst_i[59]`` reached ``u_tile3`` after 1,050 ps of buffers,
3.1 ps inside the clock with ideal clocks, and it was the top's worst path
after placement. Timing-driven placement buffered every net twice on its way
(8,511 buffers at the end of placement), and the clock tree stage took about a
third of them out again.

Changes
-------

``flow/planned_trees.tcl``, sourced by the top's placement stage before global
placement, rebuilds these nets with buffers at fixed sites. The channels keep
6.48 um of rows down their middle (the 2.16 um macro halo on each side), so
no opening was needed. A corridor is that strip west of each tile column, or
east of the last one. Its foot is the row just above the south band and its
crossing is where it meets the channel between the rows.

- ``cst_i[*]`` and ``cst_q[*]``: a BUFx6f at the foot of each of the four
  corridors drives the lower and the upper tile's pin. The bus's own output
  inverter drives the four. It is sized to INVx11 and fixed in the south band
  midway between the outer feet, so no trunk branch is longer than 150 um.
- ``cst_load_a``, ``cst_load_b`` and ``acc_take`` of each tile: a BUFx4 at the
  foot of the corridor on the pin's side.
- ``acc_data`` of the upper tiles: a BUFx4 at the crossing east of each tile.
  Its loads are the capture's AND-OR gates, which placement puts where it
  likes, so the net behind it is left to repair.
- The step fan-out: a BUFx6f at two crossings for the upper tiles' step
  registers and ``step_west``/``step_east``, and one at the middle foot for the
  lower tiles and ``step_south``. A floating BUFx6f drives the three.
- ``rst_n``'s two loads are fixed beside its pin (see Timing).

The planned buffers, the roots and the nets between them are ``dont_touch``
and keep to M4 to M7 (``set_net_routing``). Timing-driven placement no longer
keeps buffers of its own (``-keep_resize_below_overflow 0``, setting
``place_repair_overflow``). Its buffers were chosen for wires of a half-spread
placement, and ``repair_design`` then buffers the final placement once.
``flow/cell_growth.py`` counts the planned buffers as a class of their own, by
their ``planned_`` names.

The planned nets share M4 to M7 with the clock. The trunk and branch nets carry
``clock_spaced``, and ``make ndr-spacing`` finds no place under its spacing. A
check of the routed top (not part of the flow) found 101.5 um of the planned
nets' 146,790 um beside a clock leaf net with no free track between, in 30
runs of 1 um or more, the longest 13.4 um on M6. Most are the constants'
trunks passing the bus's own gated leaf nets in the south band. A rule of
twice the spacing on the planned nets themselves (M4 to M7) kept them off the
leaf nets too. It made detailed routing take 1,283 s instead of about 100 s,
and left 2 ps of setup at global route, so it was dropped.

Timing
------

On the planned layouts the clock tree came out 30 to 110 ps later than the
baseline's (registers' mean arrival at SS, 451 ps on the baseline), with more
and smaller leaves. We left the tree builder's options as they were. Every
sign-off run of the top has had ``rst_n`` into the reset synchronizer as its
worst setup path, because that input's delay counts from the tree's mean
arrival. On one layout placement had drawn the synchronizer's
first stage and test-mode bypass to the east band, 460 um from the pin, and
setup missed by 11 ps. These two cells are now fixed beside the pin (setting
``planned_pin_loads``). On another layout the shift hold from ``rst_n`` into
the first stage missed by 1 ps at TT after padding to 35 ps at the flow's
estimate, so ``reset_hold_margin`` is now 45 ps.

Results
-------

``make cell-growth``::

    load_slew, before the clock tree                           2375       0        0   2375    202.560
    max_length, before the clock tree                           133       0        0    133      9.739
    planned trees ... together                                                            668     90.746

========================================  ============  ============
figure                                    baseline      planned
========================================  ============  ============
``rebuffer``, before the clock tree       5,588         0
``load_slew``, before the clock tree      554           2,375
``max_length``, before the clock tree     137           133
planned trees                             0             668
placement repair and planned, together    6,279         3,176
``rebuffer``, from the clock tree on      1,292         800
``load_slew``, from the clock tree on     2             0
hold buffers                              3,422         3,704
clock tree, delay chain, memory branches  452           443
input port buffers                        153           158
tie cells, lockup latch                   104           104
rebuilt logic, net                        -2            14
placed cells                              34,588        31,285
placed cell area (um2)                    5,274.300     5,056.184
routed wire (um)                          528,592       543,289
setup WNS, func SS (ps)                   +128.6        +69.3
hold WNS, func FF (ps)                    +10.7         +12.6
electrical limits                         pass          pass
========================================  ============  ============

The placed area includes the sizes and threshold swaps (16.4 um2 on the
baseline, 31.4 um2 here with the 128 root inverters). Wire is the detailed
router's total. Setup and hold are the sign-off run's figures.

``make channel-usage`` (route stage, before repair) gives the worst cut across
each channel, with the tracks that the flow's layer adjustment leaves::

    channel                    layer   tracks   usable    demand      mean   use % worst at um
    between columns 2 and 3    M5         226      180       186     145.7   102.9       81.8
    between the rows           M4         226      180       218     140.0   120.6      106.3

=======================  =====  ========  ===============  ===============
channel                  layer  usable    baseline demand  planned demand
=======================  =====  ========  ===============  ===============
columns 1 and 2          M3     240       199              161
columns 1 and 2          M5     180       153              175
columns 1 and 2          M7     143       109              131
columns 2 and 3          M3     240       231              194
columns 2 and 3          M5     180       168              186
columns 2 and 3          M7     143       128              139
columns 3 and 4          M3     240       182              117
columns 3 and 4          M5     180       133              173
columns 3 and 4          M7     143       107              127
between the rows         M4     180       198              218
between the rows         M6     144       141              163
=======================  =====  ========  ===============  ===============

The vertical channels' demand moved from M3 to M5 and M7. The worst
vertical cut is at the feet, just above the south band, where 128 constants
and the other nets turn up into the channel. Global routing ended with 4
tracks of overflow on 4 gcell edges, as on the baseline, which it cleared by
dropping the clock rule of four leaf nets. Detailed routing ended with no
violation.
The channel between the rows is fullest at its west end, over the lanes, in
both layouts.

``make long-nets`` lists no top wire over a tile, and ``make long-nets-fail``,
``make early-top`` (placement, constrained, sdc and exceptions pass) and
``make scan-sim-top`` (16 chains) pass.

What remains
------------

- The 3,176 meets the bar of 3,221 by 45 cells, and the count moves with small
  changes. Layouts with the same trees and other settings ranged from 3,076
  to 3,556 (layers M4 to M5 against M4 to M7, a BUFx4 or BUFx6f column, a
  root buffer or the sized inverter). Most of what is left is not in the
  channels: the symbol buffers' nets (714), the west band's select logic
  (767), the lower tiles' ``acc_data`` (231) and ``scan_en`` (205).
- Hold buffers grew by 282, most of them behind the symbol inputs (455 to
  636) and at the memory inputs (65 to 152). Setup at SS fell from +128.6 to +69.3 ps. Its
  worst path is still ``rst_n`` under its ``max_delay``.
- Loading the kit's extraction rules at placement was tried too. It left more
  placement repair buffers (3,384), so it was not kept.
- Only the slack and electrical groups of the sign-off command ran on this
  layout. DRC, LVS, the static drop and crosstalk (``make crosstalk``) were not
  rerun.

Second version
--------------

The first version (c4d0d3f) was taken back after the top's whole sign-off
run failed ``electrical``: 341 ps of slew against 320 ps at
``planned_cst_q536/A``, the far foot of a constant's trunk. The trunk ran
154 um from the root inverter at x = 246 um to the foot at x = 92 um, 384 um
of wire on the net, and the slew was nearly the same at SS, TT and FF
(341, 317, 307 ps), so the wire and not the driver set it. The second
version (5a62824) was built with ``make top-backend`` and judged with
``signoff run signoff/mlse_top.toml --only slack,electrical``, ``make
crosstalk`` and ``make cell-growth`` after each change, 4 flow threads.

- The constants' trunks were first held to M6 and M7 (``set_net_routing``),
  whose resistance is about 60% of M4's. Detailed routing stopped with
  20,469 violations, 9,144 of them on M6 in the south band between x = 100
  and 300 um, where the via stacks to 128 trunks meet the feet. Dropped.
- The root now drives only the two inner feet, and each inner foot drives
  its column and the outer foot on its side. With BUFx6f at the inner feet
  the tile pins behind them reached 386 ps (``u_tile2/cst_i[21]``), so the
  inner feet are BUFx12f. The worst slew of the planned nets then fell to
  301 ps at SS.
- The placement-repair count still moved by up to 350 buffers with small
  changes. The largest groups left were the scan enable (267 ``load_slew``
  buffers) and the lower tiles' ``acc_data`` (about 250). The scan enable now
  gets a BUFx16f for each slice of at most 128 placed loads in squares of
  40 um, right after global placement (83 buffers, 35 left to repair), and
  the lower tiles' ``acc_data`` a BUFx4 at the foot of their east corridor,
  as the upper tiles have at the crossing.

With those changes the trees reached the aim, but ``make crosstalk`` found
the symbol inputs' registers (``sym_data[*]`` into ``u_input.data_q``) short
of hold under the classic bound, because their capture tree takes up to
22 ps of the clock nets' couplings. Padding the paths from the inputs at the
route stage traded that hold against their setup, which the router's
crosstalk terms cut by 36 to 45 ps on the same paths:

==========================  ==========  ============  ==========  ===========
input pad at global route   setup SS    setup with    hold FF,    hold FF,
(ps)                        plain (ps)  router (ps)   classic,    classic,
                                                      top (ps)    flat (ps)
==========================  ==========  ============  ==========  ===========
10 (no pad)                 +85.9       \-            -6.4        -7.5
25                          +81.9       \-            -1.1        -7.7
35                          +54.0       \-            -3.3        -3.5
40                          +50.1       +5.6          +5.7        -1.5
40, scan inputs 50 (shift)  +31.3       -10.2         +5.3        +5.3
45                          +23.6       -12.9         -1.6        -4.1
==========================  ==========  ============  ==========  ===========

Setup plain is the sign-off run's, the rest ``make crosstalk``'s; a dash is
a figure that the check passed without listing. At 40 ps the flat miss was
the scan input's first hop inside ``u_tile5``, which the flow's estimate read
25 ps better than sign-off; padding the scan inputs into the tiles cleared
it, but the four new buffers moved the clock tree, and setup with the
router's terms fell to -10.2 ps. No margin met both, so the change was taken
back (22510e8) and the flow is the candidate's again.

The last layout's figures, for the record:

==============================================  ============  ============
figure                                          candidate     second
                                                (f0da8c3)     version
==============================================  ============  ============
placement-repair classes and planned trees      6,043         3,050
planned-tree buffers (scan enable 83)           0             879
hold buffers (scan paths)                       1,201 (134)   1,894 (166)
placed cells                                    32,218        29,258
setup at SS, sign-off (ps)                      +110.6        +31.3
hold at FF, sign-off (ps)                       +10.5         +8.3
clock nets' loss of a hold check, top (ps)      18.03         17.53
==============================================  ============  ============

``make channel-usage`` on the second version found the vertical channels'
M5 at 101 to 123% and M7 at 93 to 115% of their usable tracks at the feet,
and M4 between the rows at 112%. Global routing ended with 4 tracks of
overflow, as on the candidate, and detailed routing with none. Only the
slack and electrical groups of sign-off ran on these layouts.

Timing the input paths at the route stage with extraction instead of the
global-route estimate, or a spacing rule on the symbol input nets, may close
the window. Neither was tried.

Third version
-------------

The second version's window was not a limit of the input paths. With the
pins put back at release 1.2.1's places (``runs/pins.rst``), the routed path
of ``sym_data[64]`` showed that power recovery had downsized four of its six
buffers, down to its 10 ps hold floor, and so took back most of each input
pad. Once recovery keeps the buffers between an input port and its register
at their masters (3b2f467), a 25 ps pad at global route holds. The second
version's trees were then put back on that flow unchanged (revert of
22510e8, with the ``route_on_layers`` hook, 95d6cfc and 9eeccef), with the
25 ps input pad in place of its 40 ps and its 50 ps pad on the scan inputs
into the tiles in shift. Runs: ``make top-backend``, ``make -j3 crosstalk``,
``make cell-growth``, ``make channel-usage``, ``make ndr-spacing``, ``make
long-nets``, ``make scan-leaf-share``, ``make pin-places`` and ``signoff run
--only slack,electrical``, 4 flow threads; the tile is unchanged.

==============================================  ============  ============
figure                                          pins and      third
                                                input chains  version
                                                (3b2f467)     (9eeccef)
==============================================  ============  ============
planned-tree buffers                            0             878
placement-repair classes                        6,423         2,312
together (aim 3,221)                            6,423         3,190
hold buffers (scan paths)                       1,935 (156)   1,273 (114)
placed cells, top                               33,275        29,260
input chain cells kept by recovery              798           874
setup at SS, plain, ``make crosstalk`` (ps)     +93.0         +69.1
setup at SS, router's terms (ps)                +63.4         +27.2
hold at FF under the classic bound, top / flat  +7.0 / +5.5   +10.6 / +6.9
clock nets' loss, top / flat (ps)               14.21 /       23.04 /
                                                16.13         21.57
==============================================  ============  ============

The planned trees hold 256 buffers each on ``cst_i`` and ``cst_q``, 256 on
``acc_data``, 82 on ``scan_en``, 8 each on ``acc_take``, ``cst_load_a`` and
``cst_load_b``, and 4 on ``step``. Of the placement-repair classes 2,110 are
``load_slew`` and 202 ``max_length`` buffers before the tree; timing-driven
placement leaves no ``rebuffer`` buffer. Global routing ended with no
overflow (tightest gcell at 103% of what detailed routing can fill, at
(95.8, 167.6) um), and detailed routing with no violation.

``make channel-usage`` (tracks that global routing asks for across each
channel, against the usable ones):

=======================  =====  ========  ======  ======  =======
channel                  layer  usable    demand  mean    use %
=======================  =====  ========  ======  ======  =======
columns 1 and 2          M3     240       183     131.1   76.0
columns 1 and 2          M5     180       218     152.0   121.1
columns 1 and 2          M7     143       163     112.1   113.5
columns 2 and 3          M3     240       151     111.1   62.7
columns 2 and 3          M5     180       221     143.6   122.2
columns 2 and 3          M7     143       165     108.6   114.9
columns 3 and 4          M3     240       112     94.9    46.5
columns 3 and 4          M5     180       189     144.7   104.5
columns 3 and 4          M7     143       132     107.6   91.9
between the rows         M4     180       190     129.9   105.1
between the rows         M6     144       139     97.4    96.2
=======================  =====  ========  ======  ======  =======

The worst cut of each vertical channel is at its foot, just above the south
band (y = 82 to 84 um), where the constants turn up into it; the mean over
the channel's length stays under the usable tracks on every layer.
``make ndr-spacing`` finds no wire of another net within the clock rule's
spacing at either level, so no planned tree runs on a track beside a clock
wire; ``make long-nets`` finds no top wire over a tile; ``make pin-places``
passes; ``make scan-leaf-share`` keeps 84.0% of the top's hops within one
leaf (floor 84.0%) and 97.8% of the tile's.

Setup fell by 24 ps against the flow without trees, on the symbol inputs
(``sym_data[100]`` into ``u_input.data_q[100]``), and stays above the floor
with the router's terms. The clock nets' loss rose to 23.04 ps at the top
(18.03 ps at ee57926, 14.21 ps on 3b2f467's layout): the clock tree and its
neighbours are another layout, and no run separated the trees' part in it.
The loss stays open in ``signoff/pending``. The whole sign-off of this
layout and the release run are in ``runs/release-1.3.rst``.
