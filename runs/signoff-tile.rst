Tile sign-off, release run
==========================

Run: ``make release`` at commit 12f38e9 from a clean checkout with an empty
``build/``, which builds the tile from its RTL (synthesis to GDS in about a
minute) and runs ``signoff run signoff/mlse_tile.toml -j 4 --release``, 15
minutes in all.

Verdict::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 81 windows; --seed draws others
          note: 12690 markers lie in 8 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures:

=============================== =================================================
figure                          value
=============================== =================================================
setup slack, func at SS         +97.6 ps
hold slack, func at FF          +8.7 ps (+30.2 ps at SS)
shift setup / hold              +3,698.8 ps at SS / +8.7 ps at FF
clock insertion at SS           173 ps
cells                           26,021 synthesized, 27,930 placed
registers                       5,552
die / core                      7,799.8 um2 (goal at most 7,800) / 7,423.0 um2
utilization                     60.8% (cell area 4,481.8 um2)
wire length                     113,054 um on M2 to M5
power at TT, bench ``workload`` 12.04 mW (clock tree 1.94 mW)
static drop                     0.30% VDD (2.09 mV), 0.28% VSS (1.99 mV), limit 0.5%
DRC                             0 judged violations on the 36 windows drawn
coverage by the bench           100% of lines and branches of the tile
mutants caught                  93.3% (all control mutants)
=============================== =================================================

The figures equal those of the tile's earlier whole run (d6b72ec) and lie
within 2% of ``runs/signoff.csv``, which the ``record`` check compares.

The sign-off command's DRC checks a sample of the 10 um windows, 36 of the
tile's 81 in this run. Two mutants of the draw survive within the bars: a
stuck lookahead term in one modulo comparator, which needs a metric
difference pattern that no bench run was seen to reach, and the reset value
of ``acc_valid``, which only masks zero record data and has no effect at the
ports.
