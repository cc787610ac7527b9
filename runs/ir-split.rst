Static drop at the top, split by layer
======================================

The top's third sign-off run (``runs/signoff-top.rst``, layout of 953f382) read
4.51% on VDD and 4.35% on VSS against the top's 2.5%. We split the worst drop
of each rail into its parts before changing the grid, and again on the grid
that passed.

Method
------

``make ir-split`` solves the top's grid again with the sign-off run's layout
(``layout/final.odb``), its instance powers (``power/instances.tsv``), its
bump sites (``[power] sources`` of ``signoff/mlse_top.toml``) and each tile's
power from the tile's sign-off report. It takes the layers as ideal one after
another from the bumps down (M9 and M8, then M7, M6, M5 with the tiles' pins)
and reads the drop at the worst node each time, so each part is the drop that
the layer adds. The solver is OpenROAD's ``analyze_power_grid``. On the same
layout the split's first solve read about 1 mV below the sign-off
command's figure on the third run's grid, and 1.2 to 1.9 mV below on the
passing grid (13.0 and 13.7 mV against 14.9 mV), so the parts are the split's
own and the total is the sign-off command's.

The sheet resistances come from the kit's own extraction rules (OpenRCX
pattern rules, ``RESOVER`` tables), in kilohms a micron at the minimum width,
times that width. For M8 the rules give 8.44656e-3 kOhm/um at 0.04 um, so
0.338 Ohm a square, and M9 0.356. The kit's RC settings give M8 and M9 no
resistance, so ``flow/floorplan_top.tcl`` sets 8.4e-3 and 8.9e-3 kOhm/um from
the same rules for the flow's own analysis. The sign-off command uses its
own figures for the judged drop.

Before: third run's grid
------------------------

Grid at e3c3ab5: M5 0.12 um at 10.8 um, M6 0.288 at 10.8, M7 0.544 at 21.6, M8
and M9 1.6 at 43.2, with the tiles fed where the top's M6 crosses their M5
pins and no grid of the memories' own.

============================ ================== ===========================
part                         VDD at ``u_tile4`` VSS at ``u_acc_lag0``
============================ ================== ===========================
bumps into M9 and M8         6.5 mV             3.8 mV
M7                           9.3 mV             11.7 mV
M6                           4.0 mV             9.0 mV
M5 and the tile pins         10.7 mV            3.2 mV
M4 and below                 0.0 mV             1.6 mV
total                        30.5 mV            29.2 mV
============================ ================== ===========================

The drop lived in the sparse M7 (21.6 um) and in M6 and M5 where a tile or a
memory draws its current through few crossings. The bumps' share was small,
so the bump pattern stayed as the integration notes give it.

A trial that widened M8 and M9 alone (1.8 um at 10.8 um a rail) gave 3.01%
VDD and 2.68% VSS at sign-off, with M5 and the tile pins still 11.2 mV of
21.4 mV at ``u_tile1``. It was not kept.

After: grid of 2cdefa5
----------------------

- M8 and M9 1.8 um wide at 10.8 um a rail (``top_strap_width``,
  ``top_strap_pitch``).
- Over each tile, M6 at 5.4 um (half the core pitch) with M6 to M7 vias, so a
  tile's M5 pins meet twice the crossings.
- Over each memory, its own straps: M5 at 2.7 um, M6 at 5.4 um, M7 at 5.4 um,
  joined up to M8.
- The bump sites are unchanged.

Split of the passing layout (``make ir-split`` on the sign-off runs of the
clean checkouts at 124b8a2 and at 12f38e9, the release run, which gave the
same figures)::

    VDD: worst 13.03 mV (1.86%) at clkbuf_leaf_38_clk
      bumps into M9 and M8       3.79 mV
      M7                         1.06 mV
      M6                         2.85 mV
      M5 and the block pins      2.28 mV
      M4 and below               3.05 mV
    VSS: worst 13.66 mV (1.95%) at u_tile5
      bumps into M9 and M8       3.32 mV
      M7                         1.89 mV
      M6                         5.77 mV
      M5 and the block pins      2.68 mV
      M4 and below               0.00 mV

The denser M6 and M7 take signal tracks over the tiles. With this grid the
top's global route ends without overflow, with 9.1% of M6's and 3.7% of M7's
tracks in use (their derated resources are 23% below the tracks), and
detailed routing ends with no violation (route log of the top at 427e7d6).

The sign-off command read 2.13% on VDD and 2.12% on VSS (14.9 mV each) in
the release run (``runs/signoff-top.rst``). The drop maps of the passing run
are ``doc/pictures/mlse_top_drop_VDD.png``
and ``doc/pictures/mlse_top_drop_VSS.png`` (``make drop-maps``).

Release 1.1
-----------

``make ir-split`` in the release 1.1 run (f8e7899), on the layout whose M6 and
M7 over the tiles carry no signal::

    VDD: worst 12.19 mV (1.74%) at u_tile1
      bumps into M9 and M8       3.62 mV
      M7                         1.66 mV
      M6                         6.16 mV
      M5 and the block pins      0.74 mV
      M4 and below               0.00 mV
    VSS: worst 13.68 mV (1.96%) at u_tile5
      bumps into M9 and M8       3.33 mV
      M7                         1.89 mV
      M6                         5.78 mV
      M5 and the block pins      2.68 mV
      M4 and below               0.00 mV

The sign-off command read 2.16% on VDD (15.1 mV at a lane register in the
west band) and 2.02% on VSS (14.1 mV at ``u_tile5``). The grid is unchanged;
the worst VDD point moved with the placement. The split is taken at the
analysis's own worst point of each rail, which differs from the command's.
