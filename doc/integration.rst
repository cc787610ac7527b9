MLSE detector slice: integration notes
======================================

``mlse_top`` is a hard block of 553.72 x 277.02 um on ASAP7 that detects one
polarization's symbol stream at 800 MHz. The chip places it 36 times, 18 per
polarization. It takes 8 symbols a cycle on the symbol link (west edge) and
returns 8 decisions a cycle on the decision link (east edge). A register port
on its own 200 MHz clock, the clocks, resets and test pins sit on the south
edge. The function is in ``doc/plan.rst`` and the ports and registers in
``doc/interface.rst``.

The block is release 1.2.1: the release 1.1 tile under the 1.1 top with the
target freeze added by a functional ECO (``doc/plan.rst``, Release 1.2). Its
layout is release 1.2's, signed off with the release bars at every level. The
outline, pins, pin order, placement and clock tree of release 1.1 stay, and
so do the tile's views (``runs/eco-freeze.rst``). Release 1.1's figures
come from its ``make release`` at commit f8e7899 (``runs/signoff-tile.rst``,
``runs/signoff-top.rst``), and the figures below are that run's unless they
name another; the release 1.2.1 run at 3add435 gave the same. ``runs/eco-freeze.rst``
gives the ECO top's beside them. The hand-off views that these notes
describe are built by ``make handoff`` and listed in
``runs/handoff-manifest.rst``. Release 1.3, in progress, rebuilds both
levels; these notes stay those of release 1.2.1 until its release run, and
the README gives release 1.3's figures so far.

Outline and pins
----------------

================= ============================================================
item              value
================= ============================================================
die               553.72 x 277.02 um (0.153 mm2)
tiles             eight ``mlse_tile`` of 88.07 x 88.56 um in R0, two rows of four
signal layers     M1 to M7
power layers      M8 and M9, power only, supply pins on M9 (51 straps a rail)
pin shapes        0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, at the die edge
north edge        no pins
================= ============================================================

No chip wiring over the block is planned, since M1 to M7 carry its signals
and M8 and M9 its grid.
The pin positions below are those of the routed top of the release run,
placed by ``flow/floorplan_top.tcl``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position along the edge (um)
   * - west
     - M4
     - ``sym_valid``, ``sym_ready``, ``sym_data[111:0]``
     - y 164.5 to 206.6
   * - east
     - M4
     - ``dec_valid``, ``dec_ready``, ``dec_data[31:0]``
     - y 160.9 to 175.0
   * - south
     - M5
     - ``scan_in``: bits 0, 1, 8, 9 at x 102.4 to 102.7, bits 2, 3, 10, 11 at
       201.3 to 201.6, bits 4, 5, 12, 13 at 300.2 to 300.5, bits 6, 7, 14, 15
       at 399.1 to 399.4, each group below the tile column its chains enter
     -
   * - south
     - M5
     - ``scan_out[15:0]``
     - x 125.0 to 126.4
   * - south
     - M5
     - ``reg_rdata[31:0]``
     - x 138.1 to 167.5
   * - south
     - M5
     - ``reg_wdata`` bits 11..0 and 27..16
     - x 140.7 to 156.1
   * - south
     - M5
     - ``clk``, ``reg_clk``
     - x 152.4 and 154.7
   * - south
     - M5
     - ``rst_n``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[11:0]``
     - x 171.5 to 193.8
   * - south
     - M5
     - ``scan_en``, ``test_mode``
     - x 250.8 and 261.7
   * - south
     - M5
     - ``reg_wdata`` bits 15..12 and 31..28, unread
     - x 2.0 to 2.1 and 550.6 to 551.6
   * - top face
     - M9
     - ``VDD``, ``VSS``
     - 51 straps each, 1.8 um wide, 10.8 um apart a rail, full height

Port timing
-----------

Each budget is the share of the period that the chip may spend outside the
block, counted from the block's mean clock arrival at its port registers
(``constraints/mlse_top.sdc``). The minimum outside delay is zero on every
port, so data from the chip must not change before that mean arrival. Inputs
are timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs with a 10 fF load.
The slacks are the worst of each group with the top and its eight tiles
timed flat on the sign-off run's parasitics, setup at SS and hold at FF
(``make handoff``, ``build/handoff/check/ports_SS.txt`` and ``ports_FF.txt``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget in func
     - block side
     - slack setup / hold (ps)
   * - ``sym_valid``, ``sym_data``
     - ``clk``
     - 810 ps in
     - registered: each bit goes straight into a capture flop
     - +74.7 / +30.0
   * - ``sym_ready``
     - ``clk``
     - 810 ps out
     - from a flop
     - +206.2 / +38.4
   * - ``dec_ready``
     - ``clk``
     - 560 ps in
     - unregistered: it enables the output FIFO's pop and the ``dec_valid``
       and ``dec_data`` flops
     - +167.3 / +58.0
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 560 ps out
     - from flops
     - +330.1 / +59.4
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,000 ps in
     - unregistered: decoded into the ``reg_ack``, core request, ``A_INIT``
       and read data flops
     - +2,218.5 / +12.9
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000 ps out
     - from flops
     - +2,785.0 / +46.5
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``
     - 625 ps in, a bound only
     - ``rst_n``: two-flop synchronizer, bypassed in ``test_mode``;
       ``scan_en`` and ``test_mode``: buffered to every scan flop, clock gate
       and reset bypass, never registered
     - +305.5 / no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - 2,500 ps in, a bound only
     - two-flop synchronizer, bypassed in ``test_mode``
     - +2,157.1 / no hold check
   * - ``scan_in``
     - none in func
     - none
     - the first flop of a tile's chain
     - +777.2 (bound) / none
   * - ``scan_out``
     - none in func
     - none
     - the last flop of its chain, in the top's segment
     - +712.5 (bound) / none

``scan_en`` and ``test_mode`` are static in func (held at 0), and the resets
are asynchronous, so their bounds keep the block's own wires short and are no
budget for the chip. In func the block bounds its own wire from a scan pin to
the first flop, and from the last flop to a scan output, to one period of the
clock. In shift every port gets half of the 10 ns tester period outside. The
shift setup slack is +4,223.7 ps at SS and the worst shift hold +12.6 ps at
FF (sign-off, ``runs/signoff-top.rst``).

The top's Liberty views, read back as a macro in a wrapper, give every timed
group within 10 ps of these flat slacks at SS, TT and FF, setup and hold. A
view cannot carry the flat run's credit for clock reconvergence, so it reads
hold up to 50 ps worse than flat on the outputs (``reg_ack``, ``reg_rdata``
+15.1 ps through the FF view against +46.5 flat), which errs on the safe side.

Clocks
------

``clk`` runs at 800 MHz and ``reg_clk`` at 200 MHz, asynchronous to each other
in func. The block was timed with 30 ps of setup and 8 ps of hold uncertainty
on both clocks. Each clock pin drives a single buffer. The top's tree has 425
buffers on ``clk`` and 6 on ``reg_clk``, whose root carries 18 delay buffers
so that its registers line up with the core's in shift (``doc/plan.rst``,
Register clock in shift).

Insertion delay, the mean clock arrival at the port registers of each
domain, from which the port budgets count (sign-off ``clocks`` check):

============= ========= ========= =========
clock         SS (ps)   TT (ps)   FF (ps)
============= ========= ========= =========
``clk``       474.4     361.7     297.6
``reg_clk``   499.5     369.4     291.6
============= ========= ========= =========

The port registers of ``clk`` lie within 25.3 ps of their mean at SS (limit
62.5 ps), and the clock slew is 28.3 ps at TT. The tree keeps to the bands
and channels, and its trunk and branch nets carry twice the LEF's spacing on
M4 to M7 (``doc/plan.rst``, Clocking). The chip must tap the block's
``clk`` pin ahead of its neighbours' registers by this insertion delay, as the
top does for its tiles, or the link budgets do not hold.

Tile taps
~~~~~~~~~

The tree builder counts each tile's own tree (174 ps at SS,
``runs/signoff-tile.rst``) at its clock pin, so the tiles are tapped about
170 ps ahead of the top's registers. Flat at SS the tile pins see the clock
at 301.5 to 320.8 ps (``make loop-report``), which puts the tiles' registers
at about 475 to 495 ps, beside the top's port registers. Flat timing across
the routed top and tiles holds with +51.7 ps at FF into the tiles and +40.1
ps out of them, and setup with +279.9 and +343.4 ps at SS
(``runs/release-1.1.rst``).

Memory branch
~~~~~~~~~~~~~

The twelve SRAM clock pins are not balanced with the registers. Each has a
``BUFx8_ASAP7_75t_L`` beside it, fed from the tree net that reaches it about
80 ps ahead of the registers' mean, to cover the memories' 50 ps input hold
at FF. On the routed top the memories see the clock 64.8 to 121.5 ps ahead
of the registers' mean at SS and 34.2 ps or more at FF (``make
clock-report``), and hold into them is met at sign-off, where the top's worst
hold at FF is +12.6 ps.

Shift
~~~~~

Both clock pins carry the tester's clock at 100 MHz, in phase, and the block
times the paths between them as paths of one clock. The crossing holds by
+75.3 ps from ``reg_clk`` to ``clk`` and +42.0 ps from ``clk`` to ``reg_clk`` at
FF (flow extraction, ``doc/plan.rst``), so the chip must keep the skew
between the two pins in shift well inside 30 ps.

Resets
------

Both resets are active low and asynchronous. Assertion and release each pass
a two-flop synchronizer in their own domain, so both may change at any time.
The clocks must run while a reset is low, because every flop is reset
synchronously.

============== ============================= =====================================
reset          minimum low time              derivation (``doc/plan.rst``)
============== ============================= =====================================
``rst_n``      8 ``clk`` cycles              two synchronizer stages, output flop,
                                             core, band and tile reset registers,
                                             one gated edge and a cycle of margin
``reg_rst_n``  4 ``reg_clk`` cycles          two synchronizer stages, output flop,
                                             one edge of the port's logic
============== ============================= =====================================

- ``sym_ready`` and ``dec_valid`` fall within 3 ``clk`` cycles of ``rst_n``
  falling, and ``reg_ack`` within 3 ``reg_clk`` cycles of ``reg_rst_n``
  falling.
- After ``rst_n`` rises the core copies ``A_INIT`` from the register domain
  and initializes both target tables before ``sym_ready`` rises. ``reg_clk``
  must therefore run, and the core waits while the register port is in reset.
- A core reset abandons every decision still inside. A register-port reset
  clears ``A_INIT`` and leaves the core running.
- In ``test_mode`` both synchronizers are bypassed and the reset pins act
  directly.

Registers
---------

The register map is the table in ``doc/interface.rst``. In short, ``ID``
(0x000) reads 0x4D4C5345, ``A_INIT`` (0x001) holds the starting target and is
cleared only by ``reg_rst_n``, and ``TARGET``, ``STATUS``, ``R0``, ``R1R`` and
``R1I`` (0x002 to 0x006) report the solver. The target tables (0x400 to
0x7FF) and the record memories (0x800 to 0x9FF) read back through the port.
Release 1.2 adds ``CONTROL`` (0x007), whose bit 0 ``FREEZE`` holds the adapted
target while it is set, ``WRITTEN`` (0x008), the target of the last generation
written into the tables, and ``STATUS`` bit 1 ``HELD``. A write of ``FREEZE``
whose ``reg_ack`` has risen by step 512P + 1443 always counts for period P, and
one whose ``reg_ack`` rises after step 512P + 1568 never does; the controller
reads ``HELD`` to know which outcome a write in between had. ``FREEZE`` is
cleared by a core reset, so the controller writes it again after one.
The transfer is four-phase on ``reg_clk``. An access to ``ID`` or ``A_INIT``
takes a few cycles, and any other about 10 ``reg_clk`` cycles with the core
clock running, whether or not traffic flows. A write of ``A_INIT`` applies at
the next core reset.

Latency and throughput
----------------------

The block accepts one input word and returns one output word a cycle under
sustained traffic. Decisions of input word n leave once input word n + 915
or so has been taken, so with its input idle the block holds about 915 words
of decisions, and the chip must keep feeding words to drain them.

Scan and test
-------------

The block has 16 top chains. Top chain k runs from ``scan_in[k]`` through
chains 2 (k mod 2) and 2 (k mod 2) + 1 of tile k div 2, which the RTL joins,
then through a segment of top flops stitched by location after placement, to
``scan_out[k]``. The hand-off holds each chain's order
(``mlse_top_scan_order.csv``) and lengths (``mlse_top_scan_chains.csv``).

================================ =============================================
item                             value
================================ =============================================
top chains                       16, of 3,224 or 3,225 flops; in release
                                 1.2 chain 1 has 3,274 and chain 15 3,226
tile chains                      four of 1,388 flops a tile
top segment                      448 or 449 flops (498 and 450 on chains 1
                                 and 15 in release 1.2)
lockup latches                   one (``scan_lockup_15_0``), on chain 15 where
                                 ``clk`` flops pass to ``reg_clk`` flops
shift clock                      100 MHz on both clock pins, in phase
shift mode                       ``scan_en`` = 1, ``test_mode`` = 1
func mode                        ``scan_en`` = 0, ``test_mode`` = 0
================================ =============================================

``test_mode`` bypasses the reset synchronizers and opens the test enable of
every clock gate. Every scan flop has an inverting output, so a chain passes
its data inverted once per flop. The shift simulation passes every chain at
both levels (``make scan-sim-tile scan-sim-top``, part of ``make test``) and
fails on a wrong length. No test patterns have been generated.

Power
-----

The top draws 176.4 mW at the typical corner on the bench run ``workload`` at
1.25 ns (sign-off ``power`` check). The activity comes from a simulation
without cell delays, so glitch power is left out.

========================================= ========== ========================================
part                                      mW         source
========================================= ========== ========================================
eight tiles at 12.05 mW each              96.4       tile sign-off
top's own cells and clock tree            16.4       top sign-off
twelve SRAMs, the kit's timing views      27.6       top sign-off
twelve SRAMs, assumed figures             36.0       ``signoff/mlse_top.limits.toml``
total                                     176.4      top sign-off
========================================= ========== ========================================

The assumed SRAM figures are 4 mW per 256x128, 2.5 mW per 256x64, 2 mW per
64x256 and 1.5 mW per 128x64. Both SRAM rows count in the total, so the SRAMs
carry 63.6 mW, and all of it is an estimate. At 0.70 V the block draws about
252 mA, and 36 copies draw about 6.3 W.

Power grid and static IR drop
-----------------------------

Grid of the top (``flow/floorplan_top.tcl``):

========= ============ ============ ==========================================
layer     width (um)   pitch (um)   use
========= ============ ============ ==========================================
M1, M2    0.018        0.54         rails along the rows
M5        0.12         10.8         over the top's logic; 2.7 over the SRAMs
M6        0.288        10.8         5.4 over the tiles and the SRAMs
M7        0.544        21.6         5.4 over the SRAMs
M8        1.8          10.8 a rail
M9        1.8          10.8 a rail  supply pins, bump landing
========= ============ ============ ==========================================

Each tile has its own M1 and M2 rails and M5 straps of 0.12 um every 5.4 um,
and is fed where the top's M6 straps cross them. The kit's RC settings give M8
and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 kOhm/um from the
kit's extraction rules (``runs/ir-split.rst``).

Assumed bumps (``[power] sources`` of ``signoff/mlse_top.toml``). The drop is
judged with ideal supplies at bump sites on M9:

- 46 VDD sites at (7.36 + 43.2 i, 7.36 + 43.2 j) um with i + j even
- 45 VSS sites at (4.16 + 43.2 i, 4.16 + 43.2 j) um with i + j odd
- three feed points 6 um apart on the site's M9 strap, as under a 16 um pad
- a rail of 0.70 V, of which 3% is 21 mV

The sites form a checkerboard on a 43.2 um grid: sites of one rail are 61.1
um apart on the diagonal, and a VDD site lies about 40 um from the nearest
VSS site, a micro-bump pitch that a flip-chip package on an interposer gives. The chip's bump
map must give at least this density. Each VDD site then carries about 5.5 mA.

Static drop, with a rail budget of 3% split 2.5% to the top and 0.5% to the
tile:

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - drop
     - worst at
     - limit
   * - top
     - VDD
     - 2.16% (15.1 mV)
     - ``g_lane[5].u_lane.shifter[97]``, (82.5, 121.2) um
     - 2.5%
   * - top
     - VSS
     - 2.02% (14.1 mV)
     - ``u_tile5``, (241.2, 125.8) um
     - 2.5%
   * - tile
     - VDD
     - 0.30% (2.13 mV)
     - (80.7, 76.4) um in the tile
     - 0.5%
   * - tile
     - VSS
     - 0.28% (1.96 mV)
     - a clock buffer, (74.8, 77.2) um
     - 0.5%
   * - sum
     - VDD
     - 2.46% (17.2 mV)
     -
     - 3.0%
   * - sum
     - VSS
     - 2.30% (16.1 mV)
     -
     - 3.0%

The tile's drop is measured from its feed points, so the sum bounds the drop
at a tile cell from above. Both rails meet the 3% budget. The drop maps are in
``doc/pictures`` (``mlse_top_drop_VDD.png`` and the rest, ``make drop-maps``),
and the split of the top's drop by layer is in ``runs/ir-split.rst``. The drop
includes both SRAM rows of the power table.

SRAMs
-----

The twelve memories are the kit's abstract SRAMs. Each has an abstract LEF
with all pins on one edge (M4) and a single typical Liberty view, and no
layout, so the GDS holds them as empty boxes. The bench uses the project's own
models of them (``tb/models``).

================== ======= ================ ====================================
memory             count   size (um)        use
================== ======= ================ ====================================
fakeram_256x128    6       16.72 x 84.0     symbol buffers ``u_symbuf0`` to 5
fakeram_256x64     2       16.72 x 42.0     reorder buffers
fakeram7_64x256    2       33.25 x 46.8     target tables I and Q
fakeram7_128x64    2       16.72 x 21.6     record memories
================== ======= ================ ====================================

Timing at SS and FF uses the typical view with twice the cells' derate, 10%
early and late (``constraints/mlse_top.sdc``). What rests on that view stays
an estimate:

- every path into and out of the memories, and the hold into them at FF
- the memory clock branch, whose lead was sized from the view's 50 ps input
  hold
- the SRAM power (63.6 mW) and so the drop at the memories
- LVS and DRC inside the memories, which were checked at their pins only

The chip's memories must keep these footprints, pin edges and pin layer, or
the top has to be placed again.

What the chip provides
----------------------

- ``clk`` at 800 MHz and ``reg_clk`` at 200 MHz, jitter within the 30 ps
  setup uncertainty. ``clk`` is tapped ahead by the block's insertion delay
  (428.8 ps mean at SS).
- ``reg_clk`` running whenever the core leaves reset.
- In shift, one tester clock at 100 MHz on both clock pins, skewed by well
  under 30 ps.
- ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4
  ``reg_clk`` cycles, with the clocks running.
- ``VDD`` at 0.70 V and ``VSS`` on the M9 straps, through bumps at least as
  dense as the assumed sites, for about 176 mW a block. Timing was checked at
  SS (0.63 V, 100 C), TT and FF.
- Scan access to ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and
  ``test_mode``, with ``scan_en`` and ``test_mode`` held at 0 in func.
- Drivers as strong as a ``BUFx4_ASAP7_75t_L`` on every input, at most 10 fF
  on every output, and the outside delays of the port table with a minimum
  of zero.
- Neighbours that follow the valid/ready rules of ``doc/interface.rst`` and
  take ``sym_ready`` and ``dec_valid`` falling within 3 cycles of a reset.
- A tie or a driver for the eight unread ``reg_wdata`` bits.
- No wiring of its own over the block, whose M1 to M9 are all in use.

Known weaknesses
----------------

- Crosstalk is judged by timing (``runs/crosstalk.rst``). With coupling
  counted, every setup and hold check holds at both levels and flat, by
  +2.4 ps at the least under the classic bound. The clock nets' couplings
  alone take up to 33.1 ps from a hold check at the top, against the
  project's 4 ps bound, on checks whose slack covers it (listed in
  ``signoff/pending``). No analysis gives glitches on quiet nets, and the
  couplings between the top's wires and the tiles' own are in neither
  extraction. No top net runs over a tile.
- SRAM timing, power and drop are estimates from typical abstract views, and
  the memories have no layout in the GDS.
- Power leaves out glitches, and it counts the SRAMs both by their kit views
  and by the assumed figures.
- The sign-off command's DRC checks a sample of the 10 um windows, 314 of the
  top's 1,568 and 36 of the tile's 81 in the release run; with further draws
  694 of the top's windows and 66 of the tile's have been judged. The router's own check covers the whole die and
  found no violation at either level.
- The kit has no LVS deck and no antenna rules. LVS traced the metal to the
  cells' pins and extracted no device, and one set of RC rules serves SS and
  FF, so the hand-off SPEF is one extraction under three corner names.
- No test patterns, so no fault coverage figure, and the scan capture check
  has no per-flop expected values.
- The crossings check is structural. Gray coding, pulse widths and data
  stability are left to the bench, and the crossing from ``scan_in`` into the
  tiles' scan inputs is taken as static on its reason.
- The equivalence and RTL checks compare func only. In the tile, 79 of
  16,693 compare points of the RTL check rest on 20,000 random cycles instead
  of a proof.
- The ECO's logic was placed where the south band had room, up to 23 um from
  its first place. One mutant of its control logic, the statistics port's
  capture strobe without its reset, survives as equivalent at every port
  under the block's reset (``README.rst``, Known weaknesses).
- ``dec_ready`` is unregistered inside the block, so its 560 ps budget is
  the tightest input budget on ``clk``.
- The register port's input hold at FF is +12.9 ps, the block's smallest port
  margin, because ``reg_clk``'s delay chain delays its capture registers.
- The Liberty views carry func timing only; shift is not in the hand-off
  views, and they read output hold up to 50 ps worse than flat timing.
