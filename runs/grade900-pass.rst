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

Figures
-------

=====================================  ==============  ==============  ==============  ==============
figure                                 tile, 800 MHz   tile, 900 MHz   top, 800 MHz    top, 900 MHz
                                       release 1.3     first pass      release 1.3     first pass
=====================================  ==============  ==============  ==============  ==============
setup at SS                            +81.2           +73.0           +62.6           +7.0
hold at FF                             +12.5           +10.6           +12.9           +13.2
power at TT on workload, mW            12.02           11.15           175.71          174.12
clock tree power, mW                   1.94            1.51            4.09            3.50
register power, mW                     6.30            5.22            7.61            5.51
combinational power, mW                3.78            4.42            4.30            4.54
placed cells                           27,977          27,246          29,260          25,169
synthesized cells                      26,021          25,381          22,873          17,701
cell area, um2                         4,475.4         4,416.7         4,880.5         4,421.9
IR drop                                0.29%           0.42%           2.18%           2.14%
=====================================  ==============  ==============  ==============  ==============

Power against the target. The top at 900 MHz takes 174.12 mW against at most
197.7 mW, with eight tiles at 11.15 mW (89.2 mW) and 160.57 mW in all its
macros. The trial without the clock gates measured 13.68 mW a tile, so the
gates take 2.53 mW a tile (20.2 mW for eight) at 900 MHz, against the 18.1 mW
that the register report estimated. The grade does not need replanning for
power.

Whole block at 900 MHz: 8 x 27,246 + 25,169 = 243,137 placed cells (sign-off
``all_levels_cells`` 220,692 counts logic cells).
