900 MHz grade: first full pass
==============================

The first full pass takes both 900 MHz levels from the RTL with the clock
gates (ac10d37) through scan chains, clock trees, routing and GDS to the
sign-off command, with the symbol-input flow of ``runs/grade900-top.rst``.
Each failure is listed in ``signoff/pending`` by class with its figure.

Runs
----

``make signoff-tile-900`` at deea25c, then ``signoff run
signoff/mlse_tile_900.toml --record``: SIGNOFF PASS, 27 passed. The first
run failed only ``record``, which had no row for the new level.

``make signoff-top-900`` at deea25c (run 1): SIGNOFF FAIL, 28 passed,
``electrical`` and ``record`` failed. Slack, clocks, IR, DRC, LVS, power,
coverage and mutants passed::

    FAIL  electrical   9 of 13 items passed, 179 s
            fail slew/func/SS: 24 pins over; worst u_tile3/test_mode 0.4013 ns (at most 0.2241),
                 u_symbuf.g_capture[4].u_gate.u_icg/SE 0.496 ns (at most 0.32)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mlse_top_900

Cause: the clock gates took ``test_mode`` from the 21 gates of release 1.3
to 53 at the top, and repair drove it with BUFx2 cells alone. The top now
builds a planned tree for ``test_mode`` as for ``scan_en`` (a7d532b), with
the tiles' pins in its squares.

``signoff run signoff/mlse_top_900.toml --record`` at a7d532b (run 2, the
recorded first pass): SIGNOFF FAIL, 28 passed, only ``ir`` failed::

    FAIL  ir           1 of 2 items passed, 868 s
            fail drop/VDD: 2.5676 % (at most 2.5), 18 mV at clkbuf_leaf_15_clk (96.714, 146.61)

All ten nodes over the limit sit at one spot in the lane serializers between
the east column of symbol buffers and the tiles
(``doc/pictures/mlse_top_900_drop_VDD.png``); run 1 read 2.14% there. The
top at HEAD rebuilds to this layout (final DEF equal by md5), since the step
tree's fixed root of 0e3d6a8 is switched off at 900 MHz.

Project checks on run 2's layouts (``make GRADE=900 CHECK_STAGE=final
flat-timing loop-report layout-limits`` and ``make GRADE=900 crosstalk``):

- Flat timing: setup +7.1 ps (``sym_data[69]`` into its capture register),
  hold +12.1 ps; into the tiles +373.7 / +44.8 ps, out of them +341.5 /
  +28.6 ps.
- Loop report: +93.3 ps in all eight placements.
- Layout limits: every item passes; SLVT 5.4% at the top, memory
  orientation 12 of 12 (``u_symbuf1`` closest, 3.3 um behind its pin edge).
- Crosstalk fails on the symbol inputs' setup and stays open on the clock
  nets' loss:

  =====  ======  ======  =======  ========  =======  ===========
  level  check   corner  plain    router    classic  clock loss
  =====  ======  ======  =======  ========  =======  ===========
  tile   setup   SS      +68.1    +43.5     +61.3    6.38
  tile   hold    FF      +13.2    +11.9     +11.8    3.63
  top    setup   SS      +0.6     -27.3     -36.2    37.22
  top    hold    FF      +12.7    +10.5     +5.8     23.79
  flat   setup   SS      +8.6     -19.2     -24.6    33.65
  flat   hold    FF      +12.7    +10.3     +6.5     19.92
  =====  ======  ======  =======  ========  =======  ===========

  The clock nets' loss at the top by class: tile boundary 19.90 ps, symbol
  inputs and other port checks 23.79 ps, within-band scan hops 14.24 ps,
  cross-band step registers 11.29 ps, lockup hop 11.02 ps, cross-band scan
  hops 2.83 ps, tile to tile 0.34 ps.

Figures
-------

=====================================  ==============  ==============  ==============  ==============
figure                                 tile, 800 MHz   tile, 900 MHz   top, 800 MHz    top, 900 MHz
                                       release 1.3     first pass      release 1.3     first pass
=====================================  ==============  ==============  ==============  ==============
setup at SS                            +81.2           +73.0           +62.6           +6.7
hold at FF                             +12.5           +10.6           +12.9           +12.1
power at TT on workload, mW            12.02           11.15           175.71          174.05
clock tree power, mW                   1.94            1.51            4.09            3.52
register power, mW                     6.30            5.22            7.61            5.51
combinational power, mW                3.78            4.42            4.30            4.45
placed cells                           27,977          27,246          29,260          24,953
synthesized cells                      26,021          25,381          22,873          17,701
cell area, um2                         4,475.4         4,416.7         4,880.5         4,409.8
IR drop, worst rail                    0.29%           0.42%           2.18%           2.57%
=====================================  ==============  ==============  ==============  ==============

The 900 MHz columns are the recorded runs. Power against the target: the top
at 900 MHz takes 174.05 mW against at most
197.7 mW, with eight tiles at 11.15 mW (89.2 mW) and 160.58 mW in all its
macros. The trial without the clock gates measured 13.68 mW a tile, so the
gates take 2.53 mW a tile (20.2 mW for eight) at 900 MHz, against the 18.1 mW
that the register report estimated. The grade does not need replanning for
power.

Whole block at 900 MHz: 8 x 27,246 + 24,953 = 242,921 placed cells.
