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
case shows only that the bound follows the clock nets' couplings.

Run time
--------

``make crosstalk`` takes about 5 minutes with ``-j3`` and four threads a
session: 24 sessions, of which the flat ones take 80 to 100 s with the router's
terms and about 40 s under the classic bound.
