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
