Target freeze by functional ECO (release 1.2)
=============================================

Runs: ``make release`` at 02d9bdc from a clean checkout with an empty
``build/`` (3 hours 15 minutes; its last step, the ECO picture, stopped on the
new registers' escaped names and was rerun at 7694d5d) (the ECO stages of ``mk/eco.mk``, the ECO top's sign-off run
``signoff/mlse_top_freeze.toml`` and ``make eco-checks``), and the stages of
the same make run one by one at 3270522 to 02d9bdc while they were written.
The ECO starts from the routed and signed-off 1.1 top that the same run
rebuilds from the 1.1 sources.

Method
------

The patched RTL (``eco/freeze_1_rtl.patch``) was synthesized as the 1.1 top
was, for the names of the new registers and as the netlist that equivalence
proves the edited layout against. The ECO's logic was written a second time
against the 1.1 layout's registers (``flow/eco_freeze_logic.sv``) and
synthesized alone: 369 cells, 51 of them registers.
``flow/eco_freeze.py`` joined it to the layout and wrote 2,729 lines of edits:
50 pins moved to the new logic (24 D pins of the constant generator's target,
24 of the port's read data, and two scan inputs where the new flops join
their chains) and 583 nets whose pins change.

=============================== =================================================
step                            outcome
=============================== =================================================
edits, places                   every layout cell locked; 369 new cells legalized
                                in free sites, 35 of them more than 12 rows from
                                their first place (up to 23.4 um), since the south
                                band's logic is dense there
route of the changed nets       no router violation; before repair, setup -338.7
                                ps and hold -21.7 ps (with the router's crosstalk
                                terms), from the logic's x1 cells driving up to 24
                                loads and from the held written bit's input
repair, one round               6 slew buffers, 3 hold buffers, 22 new cells
                                resized; setup +41.4 ps, hold +4.8 ps with the
                                crosstalk terms; nothing else of the layout sized
                                or buffered
finish (1.1 stage)              setup +71.5 ps, hold +12.7 ps on the flow's
                                extraction
=============================== =================================================

A first repair, with every layout net open to it, put 1,068 hold buffers on
the symbol inputs ``u_input.data_q`` and the port's ``a_init``, paths that the
ECO did not touch and that meet hold at sign-off; the repair now holds every
net whose pins did not change.

The first sign-off run found the power and drop checks unable to read the
parasitics: the new registers had been made with plain brackets in their
names, where the layout keeps the 1.1 registers' brackets escaped. The edit
script now escapes them.

The layout with the ECO's 378 cells in magenta, whole and around the south
band's logic between the target tables (``make eco-picture``):

.. image:: ../doc/pictures/mlse_top_eco.png
   :width: 700

.. image:: ../doc/pictures/mlse_top_eco_south.png
   :width: 700

Size
----

=============================== ====================== ============================
figure                          target                 measured
=============================== ====================== ============================
cells added                     at most 400            378: 369 of the logic (51
                                                       ``SDFHx1``, 123 inverters,
                                                       195 other gates) and 9 repair
                                                       buffers
cells removed / moved           0 / 0                  0 / 0 (sign-off ``frozen``
                                                       and ``make eco-checks``)
cells resized                   \-                     0 of the 1.1 layout
nets rerouted                   at most 1,000          739
=============================== ====================== ============================

Scan
----

The 50 core flops went into top chain 1 ahead of
``u_south.u_table_ctrl.word_q[110]``, the chain's clk flop nearest to them,
and ``core_wbit`` into chain 15's ``reg_clk`` tail ahead of
``u_south.u_reg_port.core_req``. The ECO's chain list
(``build/eco/edit/mlse_top.chains``) gives chain 1 498 top flops and chain 15
450. The shift simulation of the routed ECO netlist passes all 16 chains with
it (chain 1 3,274 flops, chain 15 3,226), and fails with 199 mismatches when
chain 1 is expected a flop longer (``make scan-sim-eco scan-sim-eco-fail``).

Sign-off
--------

The ECO top's run in the release (``signoff/mlse_top_freeze.toml``, 58
minutes, DRC 3,477 s of them):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 122 s
           note: clock_tree: frozen.except allows 51 changes
   PASS  crossings    8 of 8 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  rtl          6 of 6 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 925 s
   PASS  bench        16 of 16 items passed, 977 s
   PASS  gatesim      24 of 24 items passed, 1284 s
   PASS  mutants      2 of 2 items passed, 2248 s
   PASS  drc          3 of 3 items passed, 3477 s
   record excepted_endpoints fail 300, recorded as 298 (within 0.02)
   SIGNOFF OPEN mlse_top_freeze (not signed off): 30 passed; open: record;
     not applicable: antenna, rebuilt, faults

``frozen`` keeps the 1.1 top's ports, pins, pin order, outline, placement
and clock tree, with the 51 new flops as the tree's only new sinks; its
figures are 378 cells added, 0 removed, 0 resized, 0 moved and 739 nets
rerouted. Mutants on the patched copy: 30 of 30, and 19 of 20 in control
logic; the survivor is in 1.1 RTL (``mlse_stats_ctrl``, the port's capture
strobe under reset). A first run, with the bench of release 1.1, let a mutant
of FREEZE's write condition survive; the patched bench's ``core_reset`` run
now writes ``CONTROL`` just before a core reset and catches it.

Against release 1.1
-------------------

================================================  ======================  ======================
figure                                            release 1.1             release 1.2 (ECO top)
================================================  ======================  ======================
setup at SS, sign-off                             +68.4 ps                +68.4 ps
hold at FF, sign-off                              +12.6 ps                +12.2 ps
setup at SS / hold at FF, flat with eight tiles   +76.3 / +9.7 ps         +76.1 / +9.7 ps
setup with coupling, router / classic, top        +30.4 / +11.1 ps        +30.4 / +11.1 ps
hold with coupling, classic, top                  +2.4 ps                 +2.4 ps
hold with coupling, classic, flat, func / shift   +2.4 / +2.4 ps          +2.1 / +1.0 ps
add-compare-select loop, eight placements         +122.9 ps               +122.9 ps
clock nets' loss of a hold check (bound 4 ps)     33.1 ps top, 7.3 tile   33.1 ps top, 7.3 tile
``clk`` insertion at SS (sign-off)                474.4 ps                474.6 ps
placed cells, top / whole block                   34,216 / 258,008        34,594 / 258,386
synthesized cells, top                            22,637                  22,886
top cell area / wire length                       5,227 um2 / 533.0 mm    5,276 um2 / 537.5 mm
timed endpoints / under exceptions                34,674 / 298            34,878 / 300
power at TT, ``workload``                         176.4 mW                176.5 mW
static drop, top                                  2.16%                   2.16%
coverage, lines / branches                        98.5% / 98.0%           98.6% / 98.0%
mutants, all / control                            100% / 100%             100% / 95%
================================================  ======================  ======================

The new flops hang on fourteen leaves of the 1.1 tree, none past the most
sinks that a leaf already had, and the sign-off's clock insertion moves by
0.2 ps. Hold under the classic crosstalk bound, flat with the eight tiles,
falls from +2.4 to +1.0 ps in shift, the least margin of the crosstalk check
now; it stays non-negative (``make eco-checks``).

Tile
----

The ECO stage summed the tile's 63 build files before its first step and
after its last: none changed (``build/eco/tile_unchanged.txt``, and the
compare fails on a list with the GDS's sum altered). The tile's 12 text
views of the release 1.2 hand-off equal the sums of the 1.1 manifest
(``eco/tile-1.1.sha256``), and its GDS has no XOR difference on 32 layers
from the tile GDS built from the 1.1 commit in ``build/release-1.1``; a view
with one figure altered and a GDS with one M4 wire moved by 0.2 um both fail
(``make tile-unchanged-views tile-unchanged-gds tile-unchanged-fail``).

Not checked
-----------

- The record's rows for the ECO top are copies of the 1.1 top's. It holds the
  count of endpoints under exceptions exactly, and the ECO adds one register
  under the register port's crossing exceptions by design, which the
  record counts twice (setup and hold). The row is listed in
  ``signoff/pending``, so the ECO top's verdict is SIGNOFF OPEN and the
  release bars were not applied to it. ``make eco-checks`` compares the
  endpoints under exceptions of both tops and finds only the FREEZE register
  new.
- Gate-level simulation of the ECO netlist runs only as the sign-off
  command's ``gatesim`` with the patched bench.
