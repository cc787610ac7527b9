Release 1.3 baseline
====================

Runs: ``make signoff-tile signoff-top`` at 374b18c (the flow of 18ecffd,
release 1.1's flow and settings, on the rolled-in RTL), then ``make compare
compare-fail`` and ``make own-checks CHECK_STAGE=final`` on the same layouts.
The first top run at 18ecffd failed ``crossings`` on the written bit of the
register port, which the ECO top's configuration had listed with the held
address; 374b18c lists it the same way in ``signoff/mlse_top.toml``, and the
second run gave SIGNOFF OPEN with only the record open (``signoff/pending``:
the top's rows are release 1.1's, without the freeze).

The tile's RTL did not change, and its layout and figures equal release
1.2.1's tile. The top is a full rebuild, so every cell is placed anew.

Against release 1.2.1
---------------------

``make compare`` reads each level's main sign-off figures against release
1.2.1's rows at 3add435 (the tile's rows and the ECO top's), within the
record's tolerance of 2% (a slack: of the period) or named in
``runs/baseline/differences/``. It passed at both levels, and a power figure
5% up, a missing figure and a report cut in half each failed it.

.. include:: baseline/compare_mlse_top.rst

The one named difference is the top's setup slack, +128.6 ps against +68.4 ps.
The worst path is the same symbol input in both (``sym_data`` into
``u_input.data_q``). Its budget counts from the clock tree's mean arrival, and
the rebuilt tree brings the input register 25 ps nearer that reference, while
hold repair leaves a chain 36 ps shorter on the input (five buffers, 210.7
ps). The tile's 14 figures all lie within tolerance (``baseline/compare_mlse_tile.rst``).

Figures kept
------------

``runs/baseline/record.csv`` holds the baseline's main figures, which every
recovery step is compared with (``make compare COMPARE_WITH=baseline``), and
``runs/baseline/mlse_tile.csv`` and ``mlse_top.csv`` hold every figure of the
two reports (``flow/report_figures.py``).

=========================================  ============  ============
figure                                     tile          top
=========================================  ============  ============
setup at SS, func (ps)                     +111.6        +128.6
hold at FF (ps)                            +9.7          +10.7
synthesized / placed cells                 26,021 /      22,886 /
                                           27,974        34,588
cell area (um2)                            4,494.1       5,274.3
wire length (um)                           112,808       528,593
power at TT, ``workload`` (mW)             12.05         176.36
clock tree / registers / combinational     1.94 / 6.31   4.26 / 7.54
(mW, the level's own cells)                / 3.81        / 4.62
SRAMs, estimated (mW)                      \-            63.55
=========================================  ============  ============

The power that release 1.3 aims to cut is the sign-off power less the SRAMs'
estimate: 8 x 12.05 + 16.41 = 112.81 mW (112.9 mW in release 1.2.1).

The top's added cells by class (``make cell-growth``): repair buffers before
the clock tree 6,279 (``rebuffer`` 5,588, ``load_slew`` 554, ``max_length``
137), repair buffers from the tree on 1,294, hold buffers 3,422 (1,852 of them
on scan paths, 455 on flop D pins from input ports, 242 on register port
paths), input buffers 153, clock tree 452; 11,702 cells in all. The tile has
46 hold buffers on scan paths.

Own checks
----------

========================================  ==============================
check                                     baseline
========================================  ==============================
flat setup at SS                          +100.2 ps
flat hold at FF                           +9.7 ps
ACS loop, all eight placements            +122.9 ps
clock nets' loss of a hold check          7.32 ps tile, 37.70 ps top and
(bound 4 ps)                              flat (``u_step.boot[7]`` SI)
hold at FF under the classic bound        tile +9.0 ps; top -2.5 ps func,
                                          -6.9 ps shift; flat -2.9 ps func,
                                          -9.2 ps shift
========================================  ==============================

The rebuild breaks the project's crosstalk limit on data paths, which release
1.1 met with +2.4 ps. Under the whole classic bound, hold at FF misses on a
scan hop between two lanes (``g_lane[7]`` into ``g_lane[6]``), on
``rst_n`` into the first stage of its synchronizer in shift, and flat on
``dec_ready`` into ``u_output``. Each is a check whose clock paths part high
in the top's tree. Release 1.3 must mend them before it records.

Power recovery guard
--------------------

``make recovery-guard`` on these layouts and reports: over the endpoints within
200 ps of the 25 ps floor at sign-off (148 in the tile, 116 at the top), the
flow's routed slack exceeds sign-off's by at most -2.0 ps in the tile and
+15.8 ps at the top (``rst_n`` into its synchronizer's logic), and the top's
slack on paths into and out of a tile exceeds the flat slack by at most
+3.4 ps. The guard is 25 + 15.8 + 3.4 = 44.2 ps, set to 45 ps in both levels'
settings. A flow table with one endpoint missing fails the derivation
(``make recovery-guard-fail``).
