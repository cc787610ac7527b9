Release 1.3 against its baseline
====================================================  ======================  =====================

Run: ``make release`` at ee57926 from a clean checko  ut with an empty
``build/`` and an empty home folder, 8 sign-off thre  ads and 4 flow threads  .
Both levels gave SIGNOFF PASS with the release bars   (tile 27 passed, top 2  9
passed). The lock check had nothing to judge in that   checkout, which lies
outside the project's usual folder, and passed in th  e working tree. Every
sign-off figure equals the record taken at ee57926 w  ith ``--record``
(``runs/signoff.csv``), and ``make compare COMPARE_W  ITH=baseline`` passed   on
those reports with the tile's setup and the top's ce  ll area named in
``runs/recovery/differences/``. The baseline is the   rolled-in RTL under
release 1.1's flow (``runs/baseline.rst``).

====================================================  ======================  =====================
figure                                                baseline                release 1.3
====================================================  ======================  =====================
setup at SS, sign-off: tile / top                     +111.6 / +128.6 ps      +81.2 / +110.6 ps
setup at SS, flat                                     +100.2 ps               +80.5 ps
hold at FF, sign-off: tile / top                      +9.7 / +10.7 ps         +12.5 / +10.5 ps
hold at FF, flat                                      +9.7 ps                 +10.5 ps
add-compare-select loop, eight placements             +122.9 ps               +112.6 ps
setup with the router's crosstalk terms, top          \-                      +81.8 ps
hold at FF under the classic bound, top / flat        -6.9 / -9.2 ps          +3.8 / +4.2 ps
clock nets' loss of a hold check (bound 4 ps)         7.32 tile, 37.70 top    2.81 tile, 18.03 top,
                                                                              17.75 flat
hold buffers on scan paths: top / tile                1,852 / 46              134 / 10
placement-repair buffers before the tree, top         6,279                   6,043
placed cells: tile / top / whole block                27,974 / 34,588 /       27,977 / 32,218 /
                                                      258,380                 256,034
cell area: tile / top                                 4,494.1 / 5,274.3 um2   4,475.4 / 4,993.0 um2
wire length: tile / top                               112,808 / 528,593 um    111,689 / 522,184 um
power at TT, ``workload``: tile / top                 12.05 / 176.36 mW       12.02 / 175.43 mW
power less the SRAMs' estimate (aim 107.2 mW)         112.81 mW               111.88 mW
static drop, top VDD / VSS (limit 2.5%)               \-                      1.83% / 2.01%
static drop, tile VDD / VSS (limit 0.5%)              \-                      0.29% / 0.29%
SLVT share: tile / top (limit 25%)                    \-                      1.9% / 5.3%
====================================================  ======================  =====================

Setup fell at both levels, by design, and stays above the +25 ps floor
everywhere. In the tile the recovery stage spends slack down to its 45 ps
guard, and the worst path is now inside a branch metric unit. The top's
worst path is ``rst_n`` into its reset logic under its ``max_delay``, whose
budget counts from the clock tree's mean arrival, as in the candidate runs.
Hold under the whole classic crosstalk bound is positive again at every
level, which the baseline missed on checks whose clock paths part high in
the top's tree. The restitched chains took the scan hold buffers from 1,852
to 134 at the top.

The top's pins moved. The floorplan stage places them with ``place_pins``
from the netlist, as in release 1.1, and the rolled-in netlist gave other
places: 244 of the 265 pins of this run and 240 of the baseline's stand
elsewhere along their edge than in release 1.2.1's layout, in another order.
The outline, macro places and channels are unchanged. Nothing in the
sign-off command or the project's checks compared the pins with the last
release. A comparison of the two DEFs' pins, made while the integration notes
were brought up to date, found it. The
release plan keeps the pins, so release 1.3 is not handed off until they are
placed from release 1.2.1's positions and the top is signed off again.

Still open, each in ``signoff/pending``: the pins, the clock nets' loss at
the top and flat (tile boundary checks, ``runs/crosstalk.rst``), the power aim
(``runs/recovery.rst``) and the planned long nets (``runs/planned-trees.rst``).
