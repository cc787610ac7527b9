Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C) with
5% derates and the clock uncertainty, in ps; before the clock tree, clocks are
ideal. Areas are standard-cell areas in um2 (macros and taps aside) unless
noted. A dash is a figure the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - `trial synthesis <trial-synthesis.rst>`_
     - d8c121e
     - tile, ENGINES 1 / 2 / 3
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13,128 / 26,021 / 39,011
     - 1,979 / 3,900 / 5,811
   * - `tile placement <placement-tile.rst>`_
     - e3c3ab5
     - tile
     - placement
     - +91.7
     - 0
     - -6.7
     - \-
     - \-
     - 27,149 (and 1,123 taps)
     - 4,394 (59.2% of 7,423)
   * - `top placement <placement-top.rst>`_, first
     - d8c121e
     - top
     - placement
     - -43.5
     - -56.1
     - -6.4
     - \-
     - \-
     - 22,595 synthesized
     - \-
   * - `top placement <placement-top.rst>`_, solver adds
     - 20e4ac9 less the divider change
     - top
     - placement
     - -28.1
     - -44.9
     - -6.4
     - \-
     - \-
     - \-
     - \-
   * - `top placement <placement-top.rst>`_
     - 20e4ac9
     - top
     - placement
     - +150.0
     - 0
     - -6.4
     - \-
     - \-
     - 31,930 (and 16,764 taps)
     - \-
   * - `scan stitching <scan-stitch.rst>`_
     - b20a93c
     - tile
     - stitched placement
     - +83.0
     - 0
     - -8.0
     - \-
     - \-
     - \-
     - \-
   * - `scan stitching <scan-stitch.rst>`_, scan ports bounded
     - faf5b4b
     - top
     - stitched placement
     - +39.4
     - 0
     - -6.4
     - \-
     - \-
     - \-
     - \-
   * - `tile back end <backend-tile.rst>`_, global route
     - 9b493ef
     - tile
     - clock tree and global route
     - +75.9
     - 0
     - +10.3 (FF)
     - 0
     - \-
     - \-
     - \-
   * - `tile back end <backend-tile.rst>`_, sign-off
     - 9b493ef
     - tile
     - routed, sign-off run
     - +97.6
     - 0
     - +8.7 (FF)
     - \-
     - 0
     - 27,930 (and 1,123 taps)
     - 4,482
   * - `top back end <backend-top.rst>`_, global route
     - c3dc9ae
     - top
     - clock tree and global route
     - +30.0
     - 0
     - +10.0 (FF)
     - 0
     - \-
     - \-
     - \-
   * - `top back end <backend-top.rst>`_, sign-off
     - c3dc9ae
     - top
     - routed, sign-off run 2
     - +36.5
     - 0
     - +10.1 (FF)
     - \-
     - 0
     - 31,914 (and 16,764 taps)
     - \-
   * - `flat timing and loop report <flat-routed.rst>`_
     - 953f382
     - top with eight tiles, flat
     - routed, own checks
     - +42.8 (loops +108.6)
     - 0
     - +8.7 (FF)
     - \-
     - \-
     - \-
     - \-
   * - `tile sign-off <signoff-tile.rst>`_
     - d6b72ec
     - tile
     - whole sign-off run: SIGNOFF PASS
     - +97.6
     - 0
     - +8.7 (FF)
     - \-
     - 0
     - 27,930 (and 1,123 taps)
     - 4,482
   * - `top sign-off, third run <signoff-top.rst>`_
     - 21c4960
     - top
     - whole sign-off run, stopped in DRC: ir, equiv, rtl open
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `top sign-off, record run <signoff-top.rst>`_
     - 124b8a2
     - top
     - whole sign-off run with ``--record``: FAIL on crossings (scan_in into
       the tiles) and slack (shift hold -3.8 ps at TT); both mended
     - +43.5
     - 0
     - -3.8 (shift, TT)
     - 0
     - 0
     - 22,637 synthesized
     - 5,094
   * - `tile sign-off, release <signoff-tile.rst>`_
     - 12f38e9
     - tile
     - ``make release``, clean checkout: SIGNOFF PASS with the release bars
     - +97.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 26,021 synthesized, 27,930 placed
     - 4,482
   * - `top sign-off, release <signoff-top.rst>`_
     - 12f38e9
     - top
     - ``make release``, clean checkout: SIGNOFF PASS with the release bars
     - +43.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 22,637 synthesized, 32,330 placed
     - 5,102
   * - `flat timing and loops, release <flat-routed.rst>`_
     - 12f38e9
     - top with eight tiles
     - routed, own checks
     - +55.4 (loops +108.6)
     - 0
     - +8.7 (FF)
     - \-
     - \-
     - \-
     - \-
   * - `crosstalk, release 1.0 layouts <crosstalk.rst>`_
     - e2d1211
     - tile, top, flat
     - routed, ``make crosstalk``: FAIL (top setup with the router's terms,
       shift hold under the classic bound)
     - -70.9 (router, top)
     - -566.6
     - -11.6 (classic, flat shift)
     - \-
     - \-
     - \-
     - \-
   * - `tile sign-off, release 1.1 <signoff-tile.rst>`_
     - f8e7899
     - tile
     - ``make release``, clean checkout: SIGNOFF PASS with the release bars
     - +111.6
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 26,021 synthesized, 27,974 placed
     - 4,494
   * - `top sign-off, release 1.1 <signoff-top.rst>`_
     - f8e7899
     - top
     - ``make release``, clean checkout: SIGNOFF PASS with the release bars
     - +68.4
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 22,637 synthesized, 34,216 placed
     - 5,227
   * - `flat timing and loops, release 1.1 <release-1.1.rst>`_
     - f8e7899
     - top with eight tiles
     - routed, own checks
     - +76.3 (loops +122.9)
     - 0
     - +9.7 (FF)
     - \-
     - \-
     - \-
     - \-
   * - `crosstalk, release 1.1 <crosstalk.rst>`_
     - f8e7899
     - tile, top, flat
     - routed, ``make crosstalk``: pass, clock nets' hold bound open
       (33.1 ps against 4 ps)
     - +11.1 (classic, top)
     - 0
     - +2.4 (classic, top and flat)
     - 0
     - \-
     - \-
     - \-
   * - `ECO top sign-off, release 1.2 <eco-freeze.rst>`_
     - 02d9bdc
     - ECO top (target freeze)
     - ``make release``, clean checkout: SIGNOFF OPEN, record's excepted
       endpoints 300 against 298 (listed); 378 cells added, 0 moved or
       removed, 739 nets rerouted
     - +68.4
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 22,886 synthesized, 34,594 placed
     - 5,276
   * - `ECO own checks, release 1.2 <eco-freeze.rst>`_
     - 02d9bdc
     - ECO top with eight tiles
     - routed, ``make eco-checks``: flat timing, loops, four-state run,
       layout limits, crosstalk (clock nets' hold bound open as in 1.1)
     - +76.1 (classic +11.1, top)
     - 0
     - +9.7 (FF); +2.4 (classic, top), +1.0 (classic, flat shift)
     - \-
     - \-
     - \-
     - \-
   * - `ECO top record run, release 1.2.1 <eco-freeze.rst>`_
     - 5b0bfdd
     - ECO top (target freeze)
     - ``signoff run ... --record`` on release 1.2's layout after the
       compare with release 1.1 passed: SIGNOFF PASS, 30 passed; the ECO
       top's own 15 record rows
     - +68.4
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 22,886 synthesized, 34,594 placed
     - 5,276
   * - `tile sign-off, release 1.2.1 <eco-freeze.rst>`_
     - 3add435
     - tile
     - ``make release``, clean checkout: SIGNOFF PASS with the release
       bars; every figure equal to release 1.2's
     - +111.6
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 26,021 synthesized, 27,974 placed
     - 4,494
   * - `top sign-off, release 1.2.1 <eco-freeze.rst>`_
     - 3add435
     - 1.1 top
     - ``make release``, clean checkout: SIGNOFF PASS with the release
       bars; every figure equal to release 1.2's
     - +68.4
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 22,637 synthesized, 34,216 placed
     - 5,227
   * - `ECO top sign-off, release 1.2.1 <eco-freeze.rst>`_
     - 3add435
     - ECO top (target freeze)
     - ``make release``, clean checkout: SIGNOFF PASS with the release bars,
       record 17 of 17 on its own rows; DEF and GDS equal to a build of
       02d9bdc, every figure equal to release 1.2's
     - +68.4
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 22,886 synthesized, 34,594 placed
     - 5,276
   * - `ECO own checks, release 1.2.1 <eco-freeze.rst>`_
     - 3add435
     - ECO top with eight tiles
     - routed, ``make eco-checks``: against release 1.1 15 figures, 10 within
       tolerance, 5 designed; hand-off sums equal 1.2's but the two GDS
     - +76.1 (classic +11.1, top)
     - 0
     - +9.7 (FF); +2.4 (classic, top), +1.0 (classic, flat shift)
     - \-
     - \-
     - \-
     - \-
   * - `ECO top DRC draws, release 1.2.1 <eco-freeze.rst>`_
     - 3add435
     - ECO top
     - ``--only drc --seed 2, 3, 4``: each PASS; 719 of 1,568 windows judged
       with the release run's draw
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - `scan stitching along the tree <scan-leaf.rst>`_
     - on 2416084
     - tile
     - routed, ``--only slack``: PASS; 12 scan hold buffers (46 before),
       97.8% of scan hops within one leaf
     - +96.3
     - 0
     - +11.8 (FF)
     - \-
     - \-
     - 26,021 synthesized, 27,945 placed
     - 4,489
   * - `scan stitching along the tree <scan-leaf.rst>`_
     - on 2416084
     - top
     - routed, ``--only slack``: PASS; 171 scan hold buffers (1,852
       before), 86.5% of scan hops within one leaf
     - +43.0
     - 0
     - +11.2 (FF)
     - \-
     - \-
     - 22,886 synthesized, 33,659 placed
     - 5,159
   * - `release 1.3 baseline <baseline.rst>`_
     - 374b18c
     - tile
     - whole sign-off run: SIGNOFF PASS, 28 passed; compare with release
       1.2.1's rows PASS
     - +111.6
     - 0
     - +9.7 (FF)
     - \-
     - 0
     - 26,021 synthesized, 27,974 placed
     - 4,494
   * - `release 1.3 baseline <baseline.rst>`_
     - 374b18c
     - top
     - whole sign-off run: SIGNOFF OPEN (record); compare with release
       1.2.1's rows PASS, setup named
     - +128.6
     - 0
     - +10.7 (FF)
     - \-
     - 0
     - 22,886 synthesized, 34,588 placed
     - 5,274
   * - `recovery step power <recovery.rst>`_
     - 62eb807
     - tile and top
     - layout checks: PASS; compare with the baseline PASS
     - +79.4 / +78.3
     - 0
     - +11.4 / +11.2 (FF)
     - \-
     - \-
     - \-
     - 4,475 / 5,130
   * - `release 1.3 candidate <recovery.rst>`_
     - f0da8c3
     - tile
     - whole sign-off run: SIGNOFF PASS, 28 passed; compare with the
       baseline PASS
     - +81.2
     - 0
     - +12.5 (FF)
     - \-
     - 0
     - 26,021 synthesized, 27,977 placed
     - 4,475
   * - `release 1.3 candidate <recovery.rst>`_
     - f0da8c3
     - top
     - whole sign-off run: SIGNOFF OPEN (record); compare with the
       baseline PASS; ``make crosstalk`` open (clock-net loss only)
     - +110.6
     - 0
     - +10.5 (FF)
     - \-
     - 0
     - 22,873 synthesized, 32,218 placed
     - 4,993
   * - `planned trees, taken back <recovery.rst>`_
     - 3df1b89
     - top
     - whole sign-off run: SIGNOFF FAIL (``electrical``, one slew of
       341 ps against 320 ps); 3,068 planned and placement-repair buffers
     - +97.2
     - 0
     - +13.2 (FF)
     - \-
     - 0
     - 22,873 synthesized, 28,645 placed
     - 4,800
   * - `planned trees in the channels <planned-trees.rst>`_
     - on 2416084
     - top
     - routed, ``--only slack,electrical``: placement repair and planned
       trees 3,176 buffers (6,279 before)
     - +69.3
     - 0
     - +12.6 (FF)
     - 0
     - \-
     - 22,886 synthesized, 31,285 placed
     - 5,056
   * - `planned trees, second version, inner feet BUFx6f <planned-trees.rst>`_
     - on 96a43f3
     - top
     - routed, ``--only slack,electrical``: FAIL, slew 386 ps at
       ``u_tile2/cst_i[21]``; 2,922 planned and placement-repair buffers
     - +122.1
     - 0
     - -2.7 (FF)
     - 4
     - 0
     - 22,873 synthesized, 29,518 placed
     - \-
   * - `planned trees, second version <planned-trees.rst>`_
     - 5a62824
     - top
     - routed, ``--only slack,electrical`` PASS; ``make crosstalk`` FAIL
       (setup with the router's terms -10.2 ps); 3,050 planned and
       placement-repair buffers; taken back (22510e8)
     - +31.3
     - 0
     - +8.3 (FF)
     - 4
     - 0
     - 22,873 synthesized, 29,258 placed
     - 4,885
   * - `pins at release 1.2.1's places <pins.rst>`_
     - 380e174
     - top
     - routed, ``--only slack,electrical`` PASS; ``make crosstalk`` FAIL
       (hold under the classic bound -0.1 ps on ``sym_data[27]``)
     - +110.1
     - 0
     - +10.7 (FF)
     - \-
     - 0
     - 22,873 synthesized, 33,125 placed
     - \-
   * - `input pads 25 / 35 ps <pins.rst>`_
     - on d571965
     - top
     - routed, ``make crosstalk`` open (classic-bound hold +1.8 ps top) /
       FAIL (-0.4 ps flat, setup +64.5 ps); 35 ps taken back
     - +111.9 / +64.5 (crosstalk, plain)
     - 0
     - +11.1 (FF)
     - \-
     - 0
     - \-
     - \-
   * - `input chains kept by recovery <pins.rst>`_
     - 3b2f467
     - top
     - routed, ``make crosstalk`` open (clock-net loss only; classic-bound
       hold +7.0 ps top, +5.5 ps flat); whole sign-off stopped after
       ``power`` (20 groups passed)
     - +93.0 (crosstalk, plain)
     - 0
     - +11.1 (FF)
     - \-
     - 0
     - 22,873 synthesized, 33,275 placed
     - \-
   * - `planned trees, third version <planned-trees.rst>`_
     - 9eeccef
     - tile and top
     - whole sign-off run: tile SIGNOFF PASS 27, top 28 passed with only the
       record open; ``make compare COMPARE_WITH=baseline`` PASS (top: cell
       area, setup, wire length named); ``make crosstalk`` open (clock-net
       loss only); 3,190 planned and placement-repair buffers
     - +81.2 / +62.6
     - 0
     - +12.5 / +12.9 (FF)
     - 0
     - 0
     - 27,977 / 29,260 placed
     - 4,475 / 4,881
   * - `release 1.3 first record, pins moved <release-1.3.rst>`_
     - ee57926
     - tile and top
     - ``signoff run --record``: SIGNOFF PASS at both levels; ``make
       compare COMPARE_WITH=baseline`` PASS
     - +81.2 / +110.6
     - 0
     - +12.5 / +10.5 (FF)
     - \-
     - 0
     - 27,977 / 32,218 placed
     - 4,475 / 4,993
   * - `release 1.3 first release run, pins moved, not handed off <release-1.3.rst>`_
     - ee57926
     - tile and top
     - ``make release`` from a clean checkout: SIGNOFF PASS with the
       release bars at both levels; flat +80.5, loops +112.6, crosstalk
       open on the clock nets' loss only
     - +81.2 / +110.6
     - 0
     - +12.5 / +10.5 (FF)
     - \-
     - 0
     - 256,034 placed in all
     - 4,475 / 4,993
   * - `release 1.3 record <release-1.3.rst>`_
     - 6cd34e6 (run at c1e5e53)
     - tile and top
     - ``signoff run --record``: SIGNOFF PASS at both levels (27 and 29
       passed, lock included); ``make compare COMPARE_WITH=baseline`` PASS
     - +81.2 / +62.6
     - 0
     - +12.5 / +12.9 (FF)
     - \-
     - 0
     - 27,977 / 29,260 placed
     - 4,475 / 4,881
   * - `release 1.3 <release-1.3.rst>`_
     - 6cd34e6
     - tile and top
     - ``make release`` from a clean checkout: SIGNOFF PASS with the
       release bars at both levels; flat +80.5,
       loops +112.6, crosstalk open on the clock nets' loss only
     - +81.2 / +62.6
     - 0
     - +12.5 / +12.9 (FF)
     - \-
     - 0
     - 253,076 placed in all
     - 4,475 / 4,881
   * - `900 MHz trial <grade900-trial.rst>`_
     - 89603ac
     - tile and top, 900 MHz
     - trial through routing on the release 1.3 RTL: loop in RVT alone
       +81.9 (netlist); only the symbol inputs miss
     - +74.2 / -27.9
     - 0 / -994
     - +11.0 / +12.9 (FF)
     - \-
     - 0
     - 28,226 / 29,952 placed
     - 4,509 / 4,922
   * - `register power <register-power.rst>`_
     - ac10d37
     - tile and top, 800 MHz
     - registers' power by group on release 1.3's runs; 19 groups behind
       clock gates, 16.1 mW estimated at 800 MHz
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,770 / 18,212 synthesized
     - \-
   * - `900 MHz symbol inputs <grade900-top.rst>`_
     - 21a2b91
     - top, 900 MHz
     - capture branch, spaced input nets and pad, on the RTL before the
       gates (run B): sign-off slack +31.5 / +7.8
     - +8.7
     - 0
     - 0.0 (FF)
     - \-
     - 0
     - \-
     - \-
   * - `900 MHz first pass <grade900-pass.rst>`_
     - deea25c, a7d532b
     - tile and top, 900 MHz
     - tile SIGNOFF PASS (recorded); top run 1 failed electrical
       (test_mode slew), run 2 (recorded) failed ir only (VDD 2.57%);
       174.05 mW against 197.7 mW
     - +73.0 / +6.7
     - 0
     - +10.6 / +12.1 (FF)
     - \-
     - 0
     - 242,921 placed in all
     - 4,417 / 4,410
   * - `800 MHz after the gates <grade800.rst>`_
     - 0e3d6a8
     - tile and top, 800 MHz
     - SIGNOFF OPEN at both levels (record, and levels at the top);
       ``make compare COMPARE_WITH=release-1.3`` PASS with four named
       differences a level; power 156.71 mW
     - +94.4 / +82.0
     - 0
     - +10.6 / +11.9 (FF)
     - \-
     - 0
     - 238,730 placed in all
     - 4,371 / 4,423
