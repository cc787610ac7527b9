Release 1.3 against its baseline
================================

Run: ``make release`` at 6cd34e6 from a clean checkout with an empty
``build/`` and an empty home folder, 8 sign-off threads and 4 flow threads, in
1 hour 21 minutes. Both levels gave SIGNOFF PASS with the release bars (tile
27 passed, top 29 passed). The lock check had nothing to judge in that
checkout, which lies outside the project's usual folder, and passed in the
working tree's record runs. Every sign-off figure equals the record that
6cd34e6 commits (``runs/signoff.csv``, ``signoff run --record`` at c1e5e53,
the same flow), and ``make compare COMPARE_WITH=baseline`` passed on the same
layouts' reports (9eeccef, the flow of the record) with the tile's setup and
the top's cell area, setup and wire length named in
``runs/recovery/differences/`` (tables in ``runs/recovery/release_*.rst``).
The baseline is the rolled-in RTL under release 1.1's flow
(``runs/baseline.rst``).

This is release 1.3's second release run. The first, at ee57926, passed
too, but its top pins had been placed again from the netlist and stood
elsewhere than release 1.1's; that layout was not handed off
(``runs/pins.rst``). Between the two the flow took the pins from release
1.2.1's layout, kept the buffers behind the top's inputs out of power
recovery, and put the planned trees for the top's long nets back
(``runs/planned-trees.rst``, Third version).

====================================================  ======================  =====================
figure                                                baseline                release 1.3
====================================================  ======================  =====================
setup at SS, sign-off: tile / top                     +111.6 / +128.6 ps      +81.2 / +62.6 ps
setup at SS, flat                                     +100.2 ps               +80.5 ps
hold at FF, sign-off: tile / top                      +9.7 / +10.7 ps         +12.5 / +12.9 ps
hold at FF, flat                                      +9.7 ps                 +12.5 ps
add-compare-select loop, eight placements             +122.9 ps               +112.6 ps
setup with the router's crosstalk terms, top          \-                      +27.2 ps
hold at FF under the classic bound, top / flat        -6.9 / -9.2 ps          +10.6 / +6.9 ps
clock nets' loss of a hold check (bound 4 ps)         7.32 tile, 37.70 top    2.81 tile, 23.04 top,
                                                                              21.57 flat
hold buffers on scan paths: top / tile                1,852 / 46              114 / 10
planned-tree and placement-repair buffers, top        6,279                   3,190 (878 + 2,312)
top pins at release 1.1's places                      25 of 265               265 of 265
placed cells: tile / top / whole block                27,974 / 34,588 /       27,977 / 29,260 /
                                                      258,380                 253,076
cell area: tile / top                                 4,494.1 / 5,274.3 um2   4,475.4 / 4,880.5 um2
wire length: tile / top                               112,808 / 528,593 um    111,689 / 541,346 um
power at TT, ``workload``: tile / top                 12.05 / 176.36 mW       12.02 / 175.71 mW
power less the SRAMs' estimate (aim 107.2 mW)         112.81 mW               112.14 mW
static drop, top VDD / VSS (limit 2.5%)               \-                      2.02% / 2.18%
static drop, tile VDD / VSS (limit 0.5%)              \-                      0.29% / 0.28%
SLVT share: tile / top (limit 25%)                    \-                      1.9% / 3.4%
====================================================  ======================  =====================

Power at TT on ``workload`` by part, from the sign-off ``power`` check:

==================================  ===========  ===========
power (mW)                          baseline     release 1.3
==================================  ===========  ===========
tile: clock tree                    1.94         1.94
tile: registers                     6.31         6.30
tile: combinational cells           3.81         3.78
tile: leakage (in the above)        0.008        0.008
top's own: clock tree               4.26         4.09
top's own: registers                7.54         7.61
top's own: combinational cells      4.62         4.30
eight tiles and the top's own       112.81       112.14
==================================  ===========  ===========

Setup fell at both levels, by design, and stays above the +25 ps floor
everywhere. In the tile the recovery stage spends slack down to its 45 ps
guard, and the worst path is inside a branch metric unit. The top's worst
path is now a symbol input (``sym_data[100]`` into ``u_input.data_q[100]``),
whose path carries five hold buffers and the 25 ps input pad and whose
capture register is clocked 60 ps ahead of the register that the input
budget counts from. Hold under the whole classic crosstalk bound is positive
at every level, which the baseline missed. The planned trees took the
top's placement-repair buffers from 6,279 to 2,312 for 878 of their own, and
the restitched chains took the scan hold buffers from 1,852 to 114.

The top's own power is 0.26 mW above the candidate's
(``runs/recovery.rst``): clock tree +0.04, registers +0.10 and combinational
cells +0.13 mW. No run split that between the planned trees, the kept input
chains and the new clock tree.

Still open, each in ``signoff/pending``: the clock nets' loss at the top and
flat (``runs/crosstalk.rst``, ``runs/planned-trees.rst``) and the power aim
(``runs/recovery.rst``).
