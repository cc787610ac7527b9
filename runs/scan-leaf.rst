Scan stitching along the clock tree
===================================

Runs: ``make top-backend`` (tile and top) with the flow at 4 threads, then
``make scan-leaf-share scan-leaf-share-fail cell-growth cell-growth-tile``,
``signoff run signoff/mlse_tile.toml --only slack -j 4`` and the same for
``mlse_top``, and ``make scan-sim-tile scan-sim-top scan-sim-fail early-tile
early-top tile-check tile-equiv``, all on 2416084 with this change. The
figures before it are from ``make top-backend`` at 2416084 in the same build
folder, with ``flow/scan_leaf_share.py`` and ``flow/cell_growth.py`` run on
copies of its routed DEFs and the same two slack runs. A build into an empty
folder (``make FLOW_BUILD=DIR top-backend``, 4 min 37 s) gave the same
placed, stitched and routed DEFs of both levels, byte for byte.

Cause
-----

The stitch ordered each clock's flops along a serpentine of row bands over the
whole die. We traced every scan hop of the routed layouts back to the flop
before it and looked up where the two flops' clock branches join. A hop
between two leaves under the same parent is nearly free: in the tile, 604
such hops carried 2 hold buffers. The buffers sit on hops between far
branches. In the tile, 106 hops between the tree's three top branches
carried 31 of the 35 buffers on hops between flops, and the other 11 sat on
the four hops from the ``scan_in`` ports. At the top the serpentine also
mixed the flops behind different clock gates, whose leaves the tree builder
never shares, and 1,467 hops that part five or more levels above the leaf
carried 1,775 of the 1,856 buffers that the trace finds.

Method
------

The stitch stage now stitches twice around a trial tree:

- A first stitch groups the flops by clock, then by band at the top, then
  by the net at their clock pin. Each group is cut in halves across its
  longer side down to clusters of about the tree's median leaf (45 flops in
  the tile, 20 at the top, ``scan_cluster_flops``), and the clusters and
  the flops in each are walked nearest first.
- The clock tree stage's own script (``flow/cts.tcl``,
  ``flow/cts_top.tcl``) builds a tree on that stitch, writes each scan
  flop's branch from leaf to clock port (``flow/clock_branches.tcl``) and
  stops.
- The second stitch walks each clock and band down that tree: the flops of
  a leaf from the current point, then the nearest sub-branch first. Chain
  cuts, entry ends, lockup latches, synchronizer pairs, repair and
  legalization are as before.

At the top the bands are taken in the order north margin, west, channel,
east, south, each next to the one before, and the stage stops if a chain's
run of top flops passes through more than two. The channel between the two
tile rows holds 638 flops, so it is a band of its own. Chains 0 to 6 stay in
the west band, 7 runs from the channel into the west band, 8 from the
channel into the east band, 11 from the south band into the east band, and
the rest stay in one band. The last chain still ends on the ``reg_clk``
flops, behind the only lockup latch.

In the tile the real tree is the trial tree: all 124 leaves and every upper
branch are the same. At the top only 11 of the trial's 306 leaves come back
unchanged among the real tree's 235, and matching each trial leaf to the real
leaf that takes most of it covers 79% of the flops. A further round, which
stitched along the real tree and built another trial on that, matched 93% at
the leaves, but left more hops that part three or more levels up (129
against 95, judged against that trial and not routed), and was not kept.

Check
-----

``make scan-leaf-share`` runs ``flow/scan_leaf_share.py`` on both routed
levels. It traces every scan input (flop SI, lockup latch D, tile scan input,
scan output port) back through buffers to a flop, lockup latch, tile pin or
scan input port, and classes the hop. It fails on a hop it cannot trace, a
source that feeds two scan inputs, a change of clock without a lockup latch,
and a share of hops between flops that stay within one leaf under the
level's ``scan_leaf_share_min``: 0.96 in the tile and 0.84 at the top, a
little under what this stitch gives. ``make scan-leaf-share-fail`` deals each
clock's leaf nets out to its flops at random, and both levels then fail
(1.0% and 0.9%). The baseline layouts fail the new floors (83.0% and 55.2%).

Results
-------

==================================== =============== =============== =============== ===============
figure                               tile before     tile after      top before      top after
==================================== =============== =============== =============== ===============
hold buffers on scan paths           46              12              1,852           171
hops within one leaf                 4,607           5,425           3,982           6,233 (1 buf.)
hops across leaves of one clock      941 (35 buf.)   123 (0 buf.)    3,226 (1,856)   975 (168)
lockup, tile and port hops           8 (11 buf.)     8 (12 buf.)     66 (1 buf.)     66 (2 buf.)
leaf share of hops between flops     83.0%           97.8%           55.2%           86.5%
chain lengths                        4 x 1,388       4 x 1,388       3,227 / 3,228   3,227 / 3,228
top flops a chain                    \-              \-              451 / 452       451 / 452
lockup latches                       0               0               1               1
stitch wire (mm)                     9.9             10.0            33.3            22.6
setup WNS, func, SS (ps)             +111.6          +96.3           +128.6          +43.0
hold WNS, func and shift, FF (ps)    +9.7            +11.8           +10.7           +11.2
all hold buffers                     525             492             3,422           1,976
placed cells                         27,974          27,945          34,588          33,659
==================================== =============== =============== =============== ===============

Hold buffer counts are ``flow/cell_growth.py``'s class "scan paths"; the
hop counts and the buffers by hop class are ``flow/scan_leaf_share.py``'s,
which counts 1,857 at the top before because it also counts buffers that
reach a second class. Slacks are the sign-off command's slack check. At the
top, chains are the tile's two chains and the top segment.

What is left
------------

- The tile's 12 are all on the hops from the four ``scan_in`` ports, three a
  port, against 11 before (three, two, three, three). The port budget starts
  the data at the mean clock arrival with no minimum delay, so the first flop
  needs padding wherever the chain enters. The tile misses its target of 11
  by one.
- At the top, 102 hops that part three or more levels up in the real tree
  carry 151 of the 168 buffers on hops across leaves. Of them, 71 hops with
  126 buffers had both flops in one trial leaf or within two levels of the
  trial tree, where the real tree split them. The top's tree changes with the
  stitch (306 leaves on the first stitch, 235 on the second), so no order
  fixed before it can know all its leaves.
- The top's setup at SS fell from +128.6 to +43.0 ps, on ``sym_data`` into
  ``u_input``, with 851 hold buffers behind the input ports against 455, and
  the memory inputs took 138 against 65. The top was placed anew, because
  the tile's views changed with its stitch, and its tree changed with it.
- An earlier build of this change kept an older top placement, since the
  top placement's input sum leaves out the tile's timing view. On it the tree
  stage hung four memories on a tree net 125 to 190 um away, whose wire the
  tap choice does not count, and they came 20 to 26 ps behind the registers'
  mean, with 2,813 hold buffers at the memory inputs. The final build taps
  every memory 47 to 78 ps ahead, and the tap choice is unchanged.
- The stitch stage now runs the tree stage's script, and at the top needs
  the routed tile: ``make early-top`` builds the tile's back end first. The
  stage takes about 11 s in the tile and 13 to 17 s at the top.
- Crosstalk figures (``make crosstalk``) and the whole sign-off run were not
  rerun on these layouts.

Chain entries by clock arrival
------------------------------

Runs: ``make top-backend`` on e94a4ba with this change, then ``make
cell-growth-tile cell-growth scan-leaf-share scan-leaf-share-fail scan-sim-tile
scan-sim-top scan-sim-fail early-tile early-top tile-check tile-equiv`` and
the two slack runs (``signoff run signoff/mlse_<level>.toml --only slack -j
4``). The figures before are from ``make top-backend`` at e94a4ba in the same
build folder, with the same checks and slack runs. A build into an empty
folder (``make FLOW_BUILD=DIR top-backend``, 4 min 42 s) gave the same placed,
stitched and routed DEFs of both levels, byte for byte.

The port budget launches scan data at the mean clock arrival, and the hold
check at a chain's first flop compares it with that flop's late arrival. The
trial tree's branches file now carries each scan flop's arrival at the fast
corner, midway between early and late as the budget takes it
(``flow/clock_branches.tcl``). A chain that is entered straight from its port
is entered at the flop that the trial tree clocks first among the flops of
the leaf at either end of the chain. That leaf's part of the chain is walked
nearest first from the entry and still ends on the flop that joins the rest.
Every tile chain is entered this way. The top's chains begin at a tile's scan
output and keep the nearer end. Chain count, lengths, lockups, synchronizer
pairs and the chain list are as before.

The tree builder weighs the data paths, so moving the entries moved the hold
paths from the ports, and with them 28 flops between leaves near the old and
new entries. On one trial the real tree kept 94 of the trial's 124 leaves, and
three hops across leaves took a hold buffer each (12 in all). The tile now
builds a second trial on the second stitch and is stitched a third time along
it. The third stitch picks its entries in the same end leaves, and the real
tree is the second trial, all 124 leaves. The tile's stitch stage takes 20 s
against 11 s.

First flops of the tile's chains (arrival against the mean of 5,552 flops,
fast corner, and hold slack at ``SI`` in the tree stage before padding, by
placement estimate):

=========  ============  ==========  ========  ============  ==========  ========  ==============
port       wire before   arrival     slack     wire after    arrival     slack     hold buffers
=========  ============  ==========  ========  ============  ==========  ========  ==============
scan_in 0  42 um         +0.05 ps    -18.5     12 um         -0.12 ps    -23.9     3 to 3
scan_in 1  43 um         +0.09 ps    -18.6     13 um         -0.26 ps    -23.6     3 to 3
scan_in 2  90 um         +1.61 ps    -3.5      128 um        -2.18 ps    +16.8     3 to 1
scan_in 3  19 um         +0.68 ps    -23.6     72 um         -2.62 ps    -6.2      3 to 2
=========  ============  ==========  ========  ============  ==========  ========  ==============

The arrivals span only 7.6 ps in the tile (2.9 ps ahead of the mean to 4.9 ps
behind it), so the clock gives at most about 4 ps at a port. Most of the gain
on ``scan_in[2]`` and ``scan_in[3]`` comes from the longer wire to the far
end's entry. Its delay adds to the data arrival, and its slower edge at ``SI``
lowers the flop's hold time (8.2 to 2.0 ps on ``scan_in[3]``). The 128 um wire
of ``scan_in[2]`` takes a repair buffer in the stitch stage (a rebuffer, not a
hold buffer) and one hold buffer after global routing. On ``scan_in[0]`` and
``scan_in[1]`` the earliest flops of the end leaf lie nearer the port, so
their slack falls by 5 ps and they still take three buffers each.

==================================== =============== =============== =============== ===============
figure                               tile before     tile after      top before      top after
==================================== =============== =============== =============== ===============
hold buffers on scan paths           12              11              171             279
hops within one leaf                 5,425           5,425           6,233 (1 buf.)  6,265 (3 buf.)
hops across leaves of one clock      123 (0 buf.)    123 (2 buf.)    975 (168)       943 (276)
lockup, tile and port hops           8 (12 buf.)     8 (9 buf.)      66 (2 buf.)     66 (0 buf.)
leaf share of hops between flops     97.8%           97.8%           86.5%           86.9%
stitch wire (mm)                     10.0            10.1            22.6            23.4
setup WNS, func, SS (ps)             +96.3           +102.2          +43.0           +104.6
hold WNS, func and shift, FF (ps)    +11.8           +12.5           +11.2           +11.0
all hold buffers                     492             492             1,976           4,151
placed cells                         27,945          27,978          33,659          34,994
==================================== =============== =============== =============== ===============

The top's stitch wire, all hold buffers and placed cells before are the
figures recorded above for e94a4ba, which the run before kept only in part.
The scan simulations of both levels, the equivalence check of
the stitched tile, both early runs and the layout check pass, and the
``-fail`` targets fail as they should (leaf share 1.0% and 0.8% on random
leaves, 207 and 203 shift mismatches with a chain lengthened).

What is left:

- The tile meets 11 exactly, with no margin. Two of the 11 sit on hops across
  leaves, which the first trial had left free.
- The top was placed anew on the new tile views and its tree changed. Its scan
  hold buffers rose from 171 to 279 (limit 400) and its setup rose to +104.6
  ps. All its hold buffers rose from 1,976 to 4,151. The repair after global
  routing added 2,771 of them, mostly at other flop D pins under
  ``g_lane[*]`` (2,002 against 299), from a hold WNS of -29.9 ps there. We have
  not traced that cause further.
- A branches file without arrivals stops the stitch stage with an error.
- Crosstalk figures and the whole sign-off run were not rerun.
