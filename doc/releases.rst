Releases
========

Each release is one commit, at which its release run (``make release`` from a
clean checkout with an empty ``build/``) was made. The commits after a
release add only run records and documents until the next one begins. A
release is rebuilt from its own commit, in a checkout of its own, for
example::

    git worktree add ../mlse-1.2.1 3add435
    cd ../mlse-1.2.1 && make release

Its run records in ``runs/`` and its README give the figures that its run made.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
   * - 1.0
     - 12f38e9
     - The tile and the top from RTL to GDS, signed off with the release bars.
   * - 1.1
     - f8e7899
     - Release 1.0's RTL and constraints with no top net or clock wire over a
       tile, a spaced rule on the top's clock trunk, repairs that time with
       the router's crosstalk terms, and the crosstalk check.
   * - 1.2
     - 02d9bdc
     - The target freeze added to the routed 1.1 top by a functional ECO,
       with the 1.1 tile.
   * - 1.2.1
     - 3add435
     - Release 1.2's layout signed off again with the release bars at every
       level, the ECO compared with release 1.1 by the project's own check.
   * - 1.3
     - 6cd34e6
     - The target freeze rolled into the RTL, both levels rebuilt with scan
       stitching along the clock tree, planned trees for the top's long
       nets, power recovery and a spaced clock rule, on release 1.1's
       outline and pins (``doc/plan.rst``, Release 1.3).

Release 1.0
-----------

The first release: eight tiles of two engine pairs each under one top with
the twelve SRAMs, signed off at 800 MHz with the release bars at both levels.
Top nets and the clock tree crossed the tiles on M6 and M7.

Release 1.1
-----------

No change to the RTL or the constraints.

- No top net runs over a tile. A routing obstruction on M6 and M7 over each
  tile keeps those layers to the power straps, and the top's long nets and
  clock tree follow the bands and channels (``runs/long-nets.rst``).
- The trunk and branch nets of the top's clock tree carry a routing rule of
  twice the LEF's spacing, which ``make ndr-spacing`` checks on the routed
  wires.
- The repairs of both levels time with the router's crosstalk terms, and
  ``make crosstalk`` holds setup and hold with coupling at the tile, the top
  and flat (``runs/crosstalk.rst``). On release 1.0 the top missed setup with
  coupling by 70.9 ps.
- A bench case of exact candidate ties catches one of the tile's two mutant
  survivors.
- New reports: the clock tree, the cells that layout adds by class, the empty
  core area and the DRC windows judged over several draws.

``runs/release-1.1.rst`` compares the two releases.

Release 1.2
-----------

The line card's controller can hold the adapted target while the upstream
equalizer retrains or the line is lost: register ``CONTROL`` (0x007) bit 0
``FREEZE``, read-back of the computed target (``TARGET``), the target last
written (``WRITTEN``, 0x008) and whether the last period was held (``STATUS``
bit 1). ``doc/plan.rst`` (Release 1.2) derives the window in which a write
counts, and ``doc/interface.rst`` lists every collision.

The request came after the chip's floorplan had fixed release 1.1's outline,
pins and placement, so it was made as a functional ECO on the routed 1.1 top.
The RTL and bench changes were two patches in ``eco/`` applied to a copy of
the sources, and the ECO was a set of stages on the routed 1.1 top: the ECO's
logic joined to the layout's registers, new cells in free sites, routing of
the changed nets and repair of the touched paths, then the 1.1 fill,
extraction and stream.

- 378 cells added (51 scan flops), none moved or removed, 739 nets rerouted.
  Pins, pin order, outline, placement and clock tree of 1.1 were kept, and
  equivalence proved the edited layout against the patched RTL resynthesized.
- The tile was release 1.1's, shown by its file sums across the ECO stage,
  its text views against the 1.1 hand-off manifest and a layout XOR of its
  GDS.
- The ECO top: setup +68.4 ps at SS, hold +12.2 ps at FF, 176.5 mW, static
  drop 2.16%.

Release 1.2's own run left the ECO top at SIGNOFF OPEN, because its record
rows were copies of the 1.1 top's and the record holds the count of endpoints
under exceptions exactly (``doc/design_review.rst``, E3 revised).

Release 1.2.1
-------------

Release 1.2's layout, signed off with the release bars at the tile, the 1.1
top and the ECO top (``runs/eco-freeze.rst``, Release 1.2.1).

- The ECO top's main sign-off figures were compared with the 1.1 top's
  recorded rows by a project check: 10 of 15 within the record's tolerance,
  5 designed differences named with their cause
  (``runs/freeze-differences.csv``).
- The ECO top's record rows were recorded from its own run once that
  compare passed, and the 1.1 rows were left as release 1.1 recorded them.
- Its DEF equals a build of 02d9bdc line for line and its GDS has no XOR
  difference from it; every sign-off figure equals the 1.2 run's
  (``runs/release-1.2/``).
- Release run: tile 26,021 synthesized and 27,974 placed cells, setup
  +111.6 ps, hold +9.7 ps, 12.05 mW a tile; ECO top 22,886 synthesized and
  34,594 placed cells, setup +68.4 ps, hold +12.2 ps, 176.5 mW (tiles 96.4,
  SRAMs 63.6 estimated, the top's own 16.5); 258,386 placed cells in all.

Release 1.3 starts from release 1.2.1's patched sources, which now stand in
``rtl/``, ``tb/``, ``model/`` and ``tests/``. ``make rollin-check`` builds
release 1.2.1's patched copy from 3add435 as that release built it and
compares the sources with it file by file.

- The baseline, the rolled-in RTL under release 1.1's flow, lies within the
  record's tolerance of release 1.2.1's rows or differs with a named cause
  (``runs/baseline.rst``).
- Scan chains are stitched along the branches of a trial clock tree, which
  took the hold buffers on scan paths from 1,852 to 114 at the top and from
  46 to 10 in the tile.
- The top's long nets (the constants, the tiles' ``acc_data`` and the scan
  enable) are buffer trees at fixed sites in the channels, ahead of
  placement repair: 878 planned and 2,312 placement-repair buffers against
  6,279 repair buffers in the baseline.
- The power recovery stage downsizes data-path cells under a 45 ps setup
  guard, and leaves the buffers behind the top's inputs alone. Power less
  the SRAMs' estimate is 112.14 mW (112.81 in the baseline), against an aim
  of 107.2 mW that stays open.
- A spaced rule on the top's clock nets and the tile's upper tree levels
  brought the tile's clock-net crosstalk loss to 2.81 ps. The top's and the
  flat loss (23.04 and 21.57 ps) stay open.
- The top's pins stand at release 1.1's places, placed from release 1.2.1's
  layout. A first release run at ee57926 had placed them again from the
  netlist (244 of 265 moved); that layout was not handed off
  (``runs/pins.rst``).
- Release run: tile 26,021 synthesized and 27,977 placed cells, setup
  +81.2 ps, hold +12.5 ps, 12.02 mW a tile; top 22,873 synthesized and
  29,260 placed cells, setup +62.6 ps, hold +12.9 ps, 175.71 mW (tiles
  96.15, SRAMs 63.56 estimated, the top's own 16.00); 253,076 placed cells
  in all (``runs/release-1.3.rst``).

Release 1.4 (in progress)
-------------------------

Release 1.4 adds a 900 MHz speed grade (``mlse_tile_900``, ``mlse_top_900``)
from the same RTL in the 800 MHz grade's footprint. Its first step has
landed; the grade's closure and the release run follow.

- The bench takes a register clock period of its own, and every 900 MHz run
  sets 5.0 ns with the core at 1.111 ns (a2fe40b).
- Nineteen register groups that hold during ``workload`` sit behind clock
  gates of their own (ac10d37): the 800 MHz top falls from 175.71 to 156.71 mW, and
  the 900 MHz top takes 174.05 mW against its 197.7 mW target.
- The tile's core is fixed at release 1.3's for both grades (2b4e645).
- First full pass at 900 MHz: tile SIGNOFF PASS, top open on one VDD drop
  spot (2.57%) and on setup under the project's crosstalk limits
  (``runs/grade900-pass.rst``).
