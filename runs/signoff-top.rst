Top sign-off, release run
=========================

Release 1.1
-----------

Run: ``make release`` at commit f8e7899 from a clean checkout with an empty
``build/``. After the tile's SIGNOFF PASS (``runs/signoff-tile.rst``) it built
the top from its RTL to GDS in about 2 minutes and ran ``signoff run
signoff/mlse_top.toml -j 4 --release``, 42 minutes, most of it in DRC.
``runs/signoff.csv`` had been renewed beforehand on the same layout
(``--record`` with every check but DRC, committed as 07fc237).

Verdict::

    PASS  lock, size, structure, placement, design, equiv, crossings, grid,
          rtl, lvs, electrical, parasitics, slack, corners, constrained,
          clocks, exceptions, sdc, power, bench, coverage, macros, routing,
          gatesim, ir, mutants, drc, levels, goals, record
    PASS  ir           drop/VDD: 2.1591 % (at most 2.5), 15.1 mV at g_lane[5].u_lane.shifter[97]
                       drop/VSS: 2.0167 % (at most 2.5), 14.1 mV at u_tile5 (241.176, 125.832)
    PASS  drc          note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  routing      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== =================================================
figure                          value
=============================== =================================================
setup slack, func at SS         +68.4 ps
hold slack, func at FF          +12.6 ps (+33.5 ps at SS, +22.6 ps at TT)
shift setup / hold              +4,223.7 ps at SS / +12.6 ps at FF
clock insertion, port registers ``clk`` 474.4 / 361.7 / 297.6 ps, ``reg_clk`` 499.5 /
at SS / TT / FF                 369.4 / 291.6 ps
port skew at SS                 25.3 ps
clock slew                      28.3 ps at TT (limit 60)
cells of the top's own          22,637 synthesized, 34,216 placed, SLVT 4.5%
die / core                      153,390 um2 / 149,820 um2
wire length                     533,001 um, router violations 0
power at TT, bench ``workload`` 176.4 mW: tiles 96.4, SRAMs 63.6 (estimate), top's
                                own cells and clock tree 16.4
static drop                     2.16% VDD (15.1 mV), 2.02% VSS (14.1 mV), limit 2.5%
DRC                             0 judged violations on the 314 windows drawn
coverage by the bench           98.5% of lines, 98.0% of branches
mutants caught                  100%
=============================== =================================================

The routing check's note stands for the clock rule's spacing, which the
command does not hold the ruled nets to. ``make ndr-spacing`` measures it on
the routed wires of both levels: no place of a ruled net lies under its rule
(the closest at the rule's 48 nm on M4), and raising the rule to 96 nm in a
copy of the DEF fails with 2,221 places at the top.

The command's DRC judges a drawn fifth of the 10 um windows. Further draws on
the same layout (``signoff run signoff/mlse_top.toml --only drc --seed N -j
6``, 20 to 22 minutes each) passed with no judged violation, and ``make
drc-windows`` counts the distinct windows judged in all: 314 in the release
run, 475 with ``--seed 2``, 600 with ``--seed 3`` and 694 with ``--seed 4``
(44.3% of 1,568). The draws
overlap more than independent ones would. The router's own check over the
whole die found no violation.

Release 1.0
-----------

Run: ``make release`` at commit 12f38e9 from a clean checkout with an empty
``build/``. After the tile's SIGNOFF PASS (``runs/signoff-tile.rst``) it built
the top from its RTL to GDS (synthesis, floorplan, scan, placement, stitch,
clock tree, shift hold, routing, fill and extraction, about 3 minutes) and ran
``signoff run signoff/mlse_top.toml -j 4 --release``, 47 minutes, 46 of them
in DRC.

Verdict::

    PASS  lock, size, placement, structure, design, equiv, grid, lvs,
          parasitics, electrical, slack, corners, crossings, rtl, power, bench,
          constrained, clocks, exceptions, sdc, routing, coverage, ir, macros,
          gatesim, mutants, drc, levels, goals, record
    PASS  ir           drop/VDD: 2.1257 % (at most 2.5), 14.9 mV at clkbuf_leaf_38_clk (493.614, 204.39)
                       drop/VSS: 2.1221 % (at most 2.5), 14.9 mV at clkbuf_leaf_50_clk (10.044, 190.08)
    PASS  drc          note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       build/signoff/mlse_tile/report.json says PASS
    PASS  goals        die_area_um2: 1.5339e+05 (at most 1.534e+05)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures:

=============================== =================================================
figure                          value
=============================== =================================================
setup slack, func at SS         +43.8 ps
hold slack, func at FF          +9.0 ps (+33.1 ps at SS, +20.6 ps at TT)
shift setup / hold              +4,137.6 ps at SS / +9.0 ps at FF
clock insertion, port registers ``clk`` 428.8 / 324.5 / 265.8 ps, ``reg_clk`` 450.2 /
at SS / TT / FF                 333.3 / 263.4 ps
port skew at SS                 29.1 ps on ``clk`` (limit 62.5), 1.3 ps on ``reg_clk``
clock slew                      27.7 ps at TT (limit 60)
cells of the top's own          22,637 synthesized, 32,330 placed
cells of the whole block        230,748 synthesized (all levels)
registers of the top's own      7,174
die / core                      153,390 um2 (goal at most 153,400) / 149,820 um2
wire length                     505,549 um, router violations 0
power at TT, bench ``workload`` 176.2 mW: tiles 96.3, SRAMs 63.6 (estimate), top's
                                own cells and clock tree 16.3
static drop                     2.13% VDD (14.9 mV), 2.12% VSS (14.9 mV), limit 2.5%
DRC                             0 judged violations on the 314 windows drawn
coverage by the bench           98.5% of lines, 98.0% of branches
mutants caught                  100%
=============================== =================================================

Against the third run (21c4960), the grid redesign took the static drop from
4.51% and 4.35% to 2.13% and 2.12% (``runs/ir-split.rst``), the tiles' scan
inputs now come from the top's RTL so that ``equiv`` and ``rtl`` pass, the
memory orientation check passes 12 of 12 on the routed top, and the run went
through DRC, ``levels`` and ``record`` to its verdict. Two items were mended
on the way, in a whole run with ``--record`` at 124b8a2 that ended FAIL on
them alone:

- ``slack``: shift hold missed by 0.7 ps at SS and 3.8 ps at TT from
  ``u_south.u_access.ack`` into the register port's synchronizer. The flow
  times that crossing on the clock wires' estimate, and routing took about
  60 ps at SS off the core tree's arrival there while ``reg_clk``'s delay chain
  kept its delay. Paths from ``clk`` to ``reg_clk`` now keep a 70 ps hold
  margin in the flow's shift session (98 more buffers), and the same path has
  +91.9 ps at SS and +40.1 ps at FF by the flow's extraction.
- ``crossings``: the top's scan inputs, asynchronous in func, reach the tiles'
  scan inputs directly now that the RTL joins the chains. The tiles' scan
  flops take them only with ``scan_en`` = 1, which func holds at 0, so the
  crossing is listed as static in func.

The sign-off command's DRC checks a fifth of the 10 um windows, 314 of 1,568,
drawn by seed. A second draw on the same layout (``signoff run
signoff/mlse_top.toml --only drc --seed 2 -j 6``, 29 minutes) passed too, with
no judged violation on its 314 windows. The router's own check over the whole
die found no violation. A whole-die run of the kit flow's KLayout deck on the
top's GDS was stopped after 75 minutes at 18 GB, still on one front-end
spacing rule.
The memories have no layout and are checked at their LEF pins only.
