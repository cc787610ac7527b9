Loop report
===========

Run: ``make loop-report`` (part of ``make own-checks CHECK_STAGE=final``) in the
release run at commit 12f38e9, on the routed top and tile and the parasitics that
the sign-off command extracted for each level. The top is linked flat with its
eight tile copies, each on the tile's parasitics under its own path, and both
clock trees are propagated, at SS in func.

The worst add-compare-select path (metric register to metric register) in each
placement, in ps:

======== ============================== ============================== ======== ======== ======== ======
tile     startpoint                     endpoint                       clock at data     required slack
                                                                       pin      arrival
======== ============================== ============================== ======== ======== ======== ======
u_tile0  q.metric[7]/QN                 q.metric[19]/D                    258.1   1534.5   1643.0 +108.6
u_tile1  q.metric[7]/QN                 q.metric[19]/D                    270.2   1547.2   1655.8 +108.6
u_tile2  q.metric[7]/QN                 q.metric[19]/D                    270.3   1547.3   1655.9 +108.6
u_tile3  q.metric[7]/QN                 q.metric[19]/D                    268.6   1545.8   1654.3 +108.6
u_tile4  q.metric[7]/QN                 q.metric[19]/D                    255.9   1530.1   1638.6 +108.6
u_tile5  q.metric[7]/QN                 q.metric[19]/D                    260.1   1536.9   1645.5 +108.6
u_tile6  q.metric[7]/QN                 q.metric[19]/D                    259.8   1537.4   1646.0 +108.6
u_tile7  q.metric[7]/QN                 q.metric[19]/D                    269.6   1546.9   1655.5 +108.6
======== ============================== ============================== ======== ======== ======== ======

``q.`` stands for ``g_pair[1].u_pair.u_engine_q.u_acs.``, the Q engine of the
second pair. The clock at the tile's pin differs by up to 14.4 ps between
placements (255.9 ps at ``u_tile4`` to 270.3 ps at ``u_tile2``), and data
arrival and required time move with it by the same amount, so the slack is
+108.6 ps in all eight. The loop starts and ends inside one tile, behind the
tile's own clock tree, and every copy has the same netlist, placement and
parasitics, so the arrival at the pin cancels out of the slack. A difference
between the copies could come only from the top's tree at the pin, which the
loop does not see.

The target fails when a placement's path is missing: ``make own-checks-fail``
times the top with the metric registers of ``u_tile3`` cut out by a false
path, and the report stops with ``u_tile3 g_pair[0].u_pair.u_engine_i has no
path from its metrics to its metrics`` (run on the placed layouts of the
release run's checkout).
