800 MHz grade after the clock gates
===================================

The clock gates of ac10d37 change the RTL of both grades, so the 800 MHz
grade was built again from it and signed off (``make signoff-tile`` and
``make signoff-top`` on the flow of 0e3d6a8, whose fixed step root 30ba69d
keeps as an 800 MHz setting), and its main figures were compared with release 1.3's rows,
read from the record file at 6cd34e6 (``make compare
COMPARE_WITH=release-1.3``). The rows are recorded again in the release run,
so ``record`` stays open at both levels (``signoff/pending``).

Runs
----

- Tile: SIGNOFF OPEN, 27 passed, open on ``record`` only. A first run before
  the pending row failed on the same four figures.
- Top, first run: SIGNOFF FAIL on ``electrical``: the step tree's root had
  followed the step logic into the west band, and its 300 um trunk gave the
  far branch 406 ps of slew against 320 ps. With the root fixed where the
  south corridor meets the channel between the tile rows, the second run is
  SIGNOFF OPEN, 28 passed, open on ``record`` and on ``levels`` (the tile's
  run is open).

Compare with release 1.3
------------------------

Both levels PASS: every figure is within the record's tolerance (2%, slacks
2% of the period) or named in ``runs/grade800/differences`` with its cause.
``make compare-fail COMPARE_WITH=release-1.3`` fails each level on a die area
5% up, a missing figure and a report cut in half.

=====================  ==============  ==============  ==============  ==============
figure                 tile, 1.3       tile, now       top, 1.3        top, now
=====================  ==============  ==============  ==============  ==============
setup at SS            +81.2           +94.4           +62.6           +82.0
hold at FF             +12.5           +10.6           +12.9           +11.9
power, mW              12.02           10.18           175.71          156.71
synthesized cells      26,021          24,770          22,873          18,198
placed cells           27,977          26,697          29,260          25,154
cell area, um2         4,475.4         4,370.8         4,880.5         4,423.0
wire length, um        111,689         109,305         541,346         525,171
IR drop, worst rail    0.29%           0.34%           2.18%           2.15%
=====================  ==============  ==============  ==============  ==============

Power less the SRAMs' estimate (63.6 mW) is 93.1 mW against the 107.2 mW
aim of release 1.3, which is now met. Whole block: 8 x 26,697 + 25,154 =
238,730 placed cells.

Project checks
--------------

- Flat timing: setup +91.8 ps, hold +10.6 ps. Loop report: +99.8 ps at the
  least over the eight placements. Layout limits pass (SLVT 1.0% tile, 4.4%
  top; memory orientation 12 of 12).
- ``make crosstalk``: setup holds with the router's terms (+45.4 tile,
  +42.5 top, +41.3 ps flat) and under the classic bound (+74.4, +26.3,
  +60.1 ps), but hold under the classic bound misses by 0.2 ps at the top
  and 9.0 ps flat, and the clock nets' loss rises to 31.75 ps at the top,
  32.96 ps flat and 6.23 ps in the tile (23.04, 21.57 and 2.81 ps in release
  1.3). The gates sit early in the tree and their registers late (latency
  360 to 579 ps at SS at the top), so more checks have clock paths that part
  high in the tree. Both are listed in ``signoff/pending``.
