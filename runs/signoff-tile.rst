Tile sign-off, release run
==========================

Release 1.1
-----------

Run: ``make release`` at commit f8e7899 from a clean checkout with an empty
``build/``: the tile from its RTL to GDS in about a minute, then ``signoff run
signoff/mlse_tile.toml -j 4 --release`` in about 13 minutes. Its repairs now
time with the router's crosstalk terms.

Verdict::

    PASS  slack        30 of 30 items passed
    PASS  ir           drop/VDD 0.304 % (at most 0.5), drop/VSS 0.279 %
    PASS  drc          note: the deck ran on 36 of the die's 81 windows
    PASS  mutants      all 96.667 % (at least 85), 29 of 30 caught
                       note: survivor 16 (all): rtl/tile/mlse_tile.sv:118: bit 0 of a
                       constant inverted in 'if (reset) begin', in the logic of acc_valid
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================== =================================================
figure                          value
=============================== =================================================
setup slack, func at SS         +111.6 ps
hold slack, func at FF          +9.7 ps (+31.3 ps at SS)
shift setup / hold              +3,688.6 ps at SS / +9.7 ps at FF
clock insertion at SS / TT / FF 173.7 / 130.7 / 106.7 ps
cells                           26,021 synthesized, 27,974 placed
utilization                     60.5% of the rows, SLVT 1.6% of cells
wire length                     112,808 um
power at TT, bench ``workload`` 12.05 mW
static drop                     0.30% VDD (2.13 mV), 0.28% VSS (1.96 mV), limit 0.5%
DRC                             0 judged violations on the 36 windows drawn
mutants caught                  96.7% (all 20 control mutants)
=============================== =================================================

The bench case ``ties`` (``tests/cases``), run after ``fullscale`` under the
same target, saturates every branch of an engine and then ties the candidate
sums from states 3 and 1 into state 1 exactly. That is the difference at
which the lookahead term of the modulo compare decides, and the stuck term
(survivor 12 of release 1.0) now fails ``fullscale``. The reset value of
``acc_valid`` still survives. It only differs from the tile's reset until its
first step, while ``acc_data`` is zero or the south band has already closed
its capture, so no port of the top can see it. Two further DRC draws on the same layout (``--seed 2`` and ``3``, about 5
minutes each) passed with no judged violation, and ``make drc-windows`` counts
57 and then 66 of the 81 windows judged in all. In the RTL check, 79 of 16,693
compare points rest on 20,000 random cycles instead of a proof (78 in release
1.0).

Release 1.0
-----------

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
