Building and signing off
========================

Every result is rebuilt from committed files. ``build/`` may be a link to a
folder outside the checkout. Run times are from this machine's 15 cores,
with the flow held to 4 threads and sign-off runs at 8.

Each target builds the 800 MHz grade (``mlse_tile``, ``mlse_top``) unless
``GRADE=900`` is given, or the target is named with ``-900`` (``make
top-backend-900``), which builds ``mlse_tile_900`` and ``mlse_top_900`` in
``build/grade900``. ``make signoff`` and ``make release`` build both grades.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - run time
   * - ``make test``
     - the test command: model, schedule, vectors, the roll-in check, unit
       benches, sign-off ``lock``, ``design``, ``bench``, ``coverage``,
       ``mutants``, the tile through placement, equivalence, early checks
       (the top's stitch builds the tile's back end for its trial tree), scan
       shift simulation
     - 16 minutes 17 s (``.ci/run`` on a clean clone at 95e3758, with an
       empty ``HOME``: 23 steps)
   * - ``make release``
     - both levels signed off with the release bars, the project's own
       checks, the roll-in check, scan shift simulation, the hand-off views
       with their manifest and read-back, and every result that the
       documents quote
     - 1 hour 21 minutes for release 1.3 (6cd34e6, from a clean clone with
       an empty ``build/`` and ``HOME``)
   * - ``make signoff``
     - both levels from RTL to GDS, the sign-off command on each (tile
       first), then ``make own-checks``
     - tile 10 minutes, top 28 minutes of sign-off at 8 threads; the flow
       about 6 minutes
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - the same, renewing ``runs/signoff.csv``
     - as ``make signoff``
   * - ``make rollin-check``, ``make rollin-check-fail``
     - the sources against release 1.2.1's patched copy, built from 3add435,
       file by file, and a copy with one file changed
     - under a minute
   * - ``make compare``, ``make compare-fail``
     - each level's main sign-off figures against the rows of a record
       (``COMPARE_WITH=release-1.2.1`` or ``baseline``), and the spoiled reports
     - under a minute
   * - ``make step-signoff STEP=...``, ``make step-compare STEP=...``
     - a recovery step's sign-off run of the layout checks and its compare
       with the baseline (``runs/recovery.rst``)
     - 25 minutes
   * - ``make recovery-guard``, ``make recovery-check`` (each with ``-fail``)
     - the power recovery's setup guard from flow and sign-off slacks, and
       its changes on the routed layouts
     - 2 minutes
   * - ``make tile-backend``, ``make top-backend``
     - one level to GDS and its views, from the stage whose inputs changed
     - 1 and 2 minutes
   * - ``make own-checks``
     - flat timing, loop report, four-state reset run, layout limits,
       crosstalk (``make own-checks-fail`` spoils each)
     - 12 minutes (crosstalk serial, 6.5 of them)
   * - ``make loop-thresholds``
     - the add-compare-select unit synthesized at RVT, LVT and SLVT alone and
       its loop timed on the netlist against the grade's clock
     - under a minute
   * - ``make threshold-cells``, ``make threshold-cells-fail``
     - cells and area by threshold and kind on each routed level, and the
       900 MHz tile's area against its budget
     - seconds
   * - ``make register-power``, ``make register-power-fail``
     - the registers' power by unit and group, with their clock gating, from
       a sign-off run's power table and activity (``POWER_RUN``)
     - under a minute
   * - ``make input-window``, ``make input-window-fail``
     - every symbol-input path split into its parts, plain, with the
       router's terms and under the classic bound
     - 2 minutes
   * - ``make crosstalk``, ``make crosstalk-fail``
     - setup and hold with coupling at the tile, the top and flat, the nets
       by coupled share and delay change, and the spoiled cases
     - 5 minutes with ``-j3``
   * - ``make ndr-spacing``, ``make ndr-spacing-fail``
     - the clock rule's spacing on the routed wires of both levels
     - under a minute
   * - ``make clock-report``
     - the top's clock insertion, tile and memory pins, and tree wire by
       layer and rule
     - under a minute
   * - ``make cell-growth``, ``make cell-growth-tile``, ``make empty-area``
     - the cells that layout adds to the top or the tile by class, and the
       top's core area left empty
     - under a minute
   * - ``make scan-leaf-share``, ``make scan-leaf-share-fail``
     - scan hops of both routed levels by clock leaf, against the level's
       floor, and the spoiled run with the leaf nets dealt at random
     - under a minute
   * - ``make drc-windows``
     - distinct DRC windows judged over the sign-off run's draw and those in
       ``DRC_DRAWS_mlse_tile`` and ``DRC_DRAWS_mlse_top``
     - under a minute
   * - ``make handoff``, ``make handoff-manifest``, ``make handoff-fail``
     - hand-off views of both levels, their read-back, the manifest and the
       spoiled read-backs
     - 7 minutes
   * - ``make ir-split``
     - the top's static drop split by layer
     - 4 minutes
   * - ``make pin-places``, ``make pin-places-fail``
     - the routed top's signal pins against ``flow/mlse_top_pins.tcl``
       (release 1.2.1's places, written by ``flow/pin_places.py``), and a
       copy with one pin moved
     - under a minute
   * - ``make long-nets``, ``make long-nets-fail``
     - the longest nets over the tiles
     - under a minute
   * - ``make shift-chain``, ``make shift-chain-fail``
     - cost of ``reg_clk``'s delay chain
     - under a minute
   * - ``make cell-breakdown``
     - the top's cells by unit
     - under a minute
   * - ``make pictures-plain``, ``make pictures-routed``, ``make drop-maps``
     - layout pictures and drop maps in ``doc/pictures``
     - under a minute
   * - ``make function``
     - sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` on
       the top
     - 7 minutes (a step of ``make test``)
   * - ``make early``
     - the sign-off command's early checks on both stitched levels; the top's
       stitch builds the tile's back end first, for its trial tree
     - 3 minutes (steps of ``make test``), and about a minute for the tile's
       back end
   * - ``make trial``
     - the tile synthesized at ENGINES 1, 2 and 3
     - not rerun for the releases (``runs/trial-synthesis.rst``)

The test command is ``make test`` (``.ci/run`` calls it on a clean checkout).
It runs the model's unit tests, the macro schedule check and its deliberate
clash, the vector check, the unit benches of the shared cells, the sign-off
command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks
on the top, the tile through synthesis, floorplan, scan swap and placement
with the flow's checks, the equivalence of the tile netlist with its RTL, the
sign-off command's early checks of both levels, the floorplan and scan check
with its deliberate failure, and the scan shift simulation of every chain at
both levels with its deliberate failure. It also compares the sources with
release 1.2.1's patched copy (``make rollin-check``) and sees that compare
fail on a changed file. For the 900 MHz grade it runs ``lock``, ``design``
and ``bench`` at both levels, the tile through placement, its equivalence
and early checks, and the top's floorplan check with its turned memory, as
at 800 MHz.
