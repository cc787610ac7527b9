Target freeze by functional ECO (releases 1.2 and 1.2.1)
========================================================

Runs: ``make release`` at 02d9bdc from a clean checkout with an empty
``build/`` (release 1.2, 3 hours 15 minutes; its last step, the ECO picture,
stopped on the new registers' escaped names and was rerun at 7694d5d), with
the ECO stages of ``mk/eco.mk``, the ECO top's sign-off run
``signoff/mlse_top_freeze.toml`` and ``make eco-checks``, and the stages of
the same make run one by one at 3270522 to 02d9bdc while they were written.
The ECO starts from the routed and signed-off 1.1 top that the same run
rebuilds from the 1.1 sources. Release 1.2.1 (section below) signed off the
same layout with the release bars: the ECO top's record run with
``--record``, and ``make release`` at 3add435.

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

The ECO top's run in release 1.2's run (``signoff/mlse_top_freeze.toml``, 58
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

The ECO top's main sign-off figures are compared with the 1.1 top's recorded
rows by ``flow/eco_compare.py`` (``make eco-checks``). Each must lie within the
record's tolerance, 2% of the 1.1 value or of the period for a slack, or be a
designed difference named in ``eco/freeze_differences.csv`` with its change
and cause, and then match that change (a count exactly). The table below is
that script's output in the release 1.2.1 run at 3add435, which ended
``PASS: 15 figures, 10 within tolerance, 5 designed differences as named``.
The same compare passed on the release 1.2 run's report. A report with the
power 5% up, one without its timed endpoints and one cut in half each fail
for their own reason (``make eco-checks-fail``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO top
     - change
     - judged
     - designed difference
   * - bench_cycles
     - 3415
     - 3415
     - +0
     - within (within 68.3)
     - 
   * - bench_decisions_per_cycle
     - 8
     - 8
     - +0
     - within (within 0.16)
     - 
   * - cell_area_um2
     - 5227.32
     - 5275.76
     - +48.4384
     - designed (5275.75 within 105)
     - The ECO adds 378 cells (its logic of 369 cells and 9 repair buffers) in free sites and removes, moves or resizes none.
   * - core_area_um2
     - 149820
     - 149820
     - +0.2892
     - within (within 3e+03)
     - 
   * - die_area_um2
     - 153390
     - 153390
     - +0.40632
     - within (within 3.07e+03)
     - 
   * - excepted_endpoints
     - 298
     - 300
     - +2
     - designed (equal to 300)
     - The FREEZE register takes the written bit and the address that the register domain holds, so its D pin is one more endpoint under the register port's crossing exceptions, counted once for setup and once for hold.
   * - exceptions
     - 16
     - 16
     - +0
     - within (within 0.02)
     - 
   * - hold_slack_ns
     - 0.012628
     - 0.012198
     - -0.00043
     - within (within 0.025)
     - 
   * - max_delays_ns
     - 6.25
     - 6.25
     - +0
     - within (within 0.125)
     - 
   * - period_ns
     - 1.25
     - 1.25
     - +0
     - within (within 0.025)
     - 
   * - power_mw
     - 176.4
     - 176.469
     - +0.068819
     - within (within 3.53)
     - 
   * - setup_slack_ns
     - 0.06837
     - 0.068358
     - -1.2e-05
     - within (within 0.025)
     - 
   * - synth_cells
     - 22637
     - 22886
     - +249
     - designed (equal to 22886)
     - The patched RTL adds the FREEZE register, the computed and written target registers with HELD, the written bit of the register port and their load and read-data logic; the netlist that equivalence compares is that RTL resynthesized.
   * - timed_endpoints
     - 34674
     - 34878
     - +204
     - designed (equal to 34878)
     - The ECO adds 51 scan flops, each with two timed data pins (D and SI) in each of the two modes (func and shift).
   * - wire_length_um
     - 533001
     - 537477
     - +4475.98
     - designed (537477 within 1.07e+04)
     - The ECO routes its new nets and reroutes the nets whose pins changed, 739 nets in all.

The designed differences and their causes:

- ``excepted_endpoints`` +2: the FREEZE register takes the written bit and
  the address that the register domain holds, so its D pin is one more
  endpoint under the register port's crossing exceptions, counted once for
  setup and once for hold. ``make eco-checks`` also lists the endpoints under
  exceptions of both tops and finds only ``u_south.u_access.freeze`` new.
- ``timed_endpoints`` +204: 51 new scan flops, each with two timed data pins
  (D and SI) in each of the two modes.
- ``synth_cells`` +249: the patched RTL resynthesized, which equivalence
  compares with the layout.
- ``cell_area_um2`` +48.4 um2: the 378 added cells.
- ``wire_length_um`` +4.5 mm: the 739 rerouted nets.

The project's own checks and the figures that the record does not hold, from
the release 1.2 run at 02d9bdc (``release 1.2`` column) and the release 1.1 run
at f8e7899. The release 1.2.1 run's reports under ``build/checks`` and
``build/checks_eco`` were read for the flat timing (+76.3 / +9.7 ps for the
1.1 top, +76.1 / +9.7 ps for the ECO top), the classic crosstalk hold flat
(+2.1 ps func, +1.0 ps shift) and the clock nets' loss (33.14 ps): each
equals the release 1.2 column. The two runs' report files were not compared
one by one (the 1.2 run's build folder is not kept).

================================================  ======================  ======================
figure                                            release 1.1             release 1.2 (ECO top)
================================================  ======================  ======================
setup at SS / hold at FF, flat with eight tiles   +76.3 / +9.7 ps         +76.1 / +9.7 ps
setup with coupling, router / classic, top        +30.4 / +11.1 ps        +30.4 / +11.1 ps
hold with coupling, classic, top                  +2.4 ps                 +2.4 ps
hold with coupling, classic, flat, func / shift   +2.4 / +2.4 ps          +2.1 / +1.0 ps
add-compare-select loop, eight placements         +122.9 ps               +122.9 ps
clock nets' loss of a hold check (bound 4 ps)     33.1 ps top, 7.3 tile   33.1 ps top, 7.3 tile
``clk`` insertion at SS (sign-off)                474.4 ps                474.6 ps
placed cells, top / whole block                   34,216 / 258,008        34,594 / 258,386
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

Release 1.2.1
-------------

Release 1.2.1 signs off the layout of release 1.2 with the release bars and
the ECO top's own record rows. Nothing that builds a database changed.

Record run (5b0bfdd): ``signoff run signoff/mlse_top_freeze.toml -j 8
--record`` on the 1.2 layout, after the compare with release 1.1 passed:
SIGNOFF PASS, 30 passed, about 26 minutes; it wrote the ECO top's 15 rows of
``runs/signoff.csv`` (setup 0.068358 ns, hold 0.012198 ns, 176.469 mW, 300
endpoints under exceptions, 34,878 timed endpoints, 22,886 synthesized cells,
5,275.76 um2, 537,477 um). The 29 rows of the tile and the 1.1 top equal
``runs/signoff.csv`` at f8e7899; ``make eco-checks`` compares them and fails
on a changed row.

Release run: ``make release`` at 3add435 from a clean clone with an empty
``build/`` and an empty ``HOME``, 2026-12-24 09:18 to 11:37 (2 hours 19
minutes; sign-off at 8 threads, the flow at 4), with three DRC draws on the
ECO top at 3 threads each running beside it. It ended with exit status 0.

========================== ============================================== ===================
level                      verdict (``--release``)                        run (minutes)
========================== ============================================== ===================
mlse_tile                  SIGNOFF PASS, 28 passed                        1 + 9
mlse_top (1.1 top)         SIGNOFF PASS, 30 passed, record 17 of 17       2 + 28
mlse_top_freeze (ECO top)  SIGNOFF PASS, 31 passed, record 17 of 17       2 + 28
========================== ============================================== ===================

The ECO top's run, in part:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 108 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        16 of 16 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1729 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.068358 hold_slack_ns=0.012198 timed_endpoints=34878
     exceptions=16 excepted_endpoints=300 max_delays_ns=6.25
   SIGNOFF PASS mlse_top_freeze: 31 passed; not applicable: antenna, rebuilt, faults

The same run's project checks:

- Against release 1.1 (``make eco-checks``): ``PASS: 15 figures, 10 within
  tolerance, 5 designed differences as named`` (table above); endpoints
  under exceptions 149 to 150, only ``u_south.u_access.freeze`` new; 29 rows
  of the tile and the 1.1 top equal to f8e7899's.
- Same layout as release 1.2 (``make eco-same-layout``): 02d9bdc built in
  ``build/release-1.2`` by ``git archive`` (its ECO top in 266 s); 1,165,516
  lines of the ECO top's DEF equal to that build's, comment lines aside; the
  GDS with 0 XOR differences on 42 layers (315 s).
- Same figures (``make eco-same-figures``): 85 figures of the tile, 93 of
  the 1.1 top and 94 of the ECO top equal to the 1.2 release run's
  (``runs/release-1.2/``), the simulator's run time aside (1.876 against
  1.874 s at the tile, 1.634 against 1.852 s and 3.612 against 3.097 s at the
  tops). The ECO top's four figures of the changed bench (lines 98.56%,
  branches 98.01%, mutants 100%, control mutants 95%) are unchanged from 1.2.
- Hand-off (``make handoff handoff-manifest eco-same-manifest``): the views
  of the tile and the ECO top read back clean, and of the 24 view sums in
  ``runs/handoff-manifest.rst`` 22 equal release 1.2's manifest (c5b3293).
  The two that differ are the GDS files of the tile and of the ECO top
  (``edd90e86`` against ``6a272af8``, ``ce82df66`` against ``03c9d7bd``): a
  stream carries its write time, and the layouts have no XOR difference
  (the ECO top against the 1.2 build above; the tile against a build of
  f8e7899, 0 differences on 32 layers, ``make tile-unchanged-gds``).
- Spoiled cases, each seen to fail in the run: a component moved in the DEF,
  an M4 wire moved by 0.2 um in the GDS, an altered figure, an altered view
  sum (``make eco-same-layout-fail``), and those of ``make
  eco-checks-fail``.
- Mutants: the patched bench's record reads under a core reset in each clk
  cycle of a read (78e8eaa) leave the one survivor, the capture strobe of
  the statistics port losing its reset (``mlse_stats_ctrl``): control
  mutants 19 of 20. It differs from the design only in the first cycle of
  a reset while a port read is pending; the record is reloaded before a
  read can complete, and the spurious ready of a one-cycle reset meets the
  access sequencer idle behind its 16-cycle guard, so under the block's
  reset of eight or more cycles no top output differs. A test would need a
  white-box check of the strobe under reset or a scan unload right after
  reset; the bench drives neither.

Further DRC draws on the ECO top (``signoff run
signoff/mlse_top_freeze.toml --only drc --seed N -j 3`` for N = 2, 3, 4, at
3add435, 50 to 55 minutes each) passed with no judged violation. ``make
drc-windows`` with those draws counts 314 windows in the release run, 478
with ``--seed 2``, 616 with ``--seed 3`` and 719 with ``--seed 4`` (45.9% of
1,568).

Not checked
-----------

- Gate-level simulation of the ECO netlist runs only as the sign-off
  command's ``gatesim`` with the patched bench.
