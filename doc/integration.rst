MLSE detector slice: integration notes
======================================

``mlse_top`` is a hard block of 553.72 x 277.02 um on ASAP7 that detects one
polarization's symbol stream at 800 MHz. The chip places it 36 times, 18 per
polarization. It takes 8 symbols a cycle on the symbol link (west edge) and
returns 8 decisions a cycle on the decision link (east edge). A register port
on its own 200 MHz clock, the clocks, resets and test pins sit on the south
edge. The function is in ``doc/plan.rst`` and the ports and registers in
``doc/interface.rst``.

The block is release 1.3. The target freeze, which release 1.2 added to the
routed 1.1 top by a functional ECO, is now in the RTL, and both levels were
built again from it (``doc/plan.rst``, Release 1.3). The scan chains follow
the clock tree, the top's long nets are planned buffer trees in the
channels, a recovery stage gives data-path cells a smaller drive where
their paths keep 45 ps of setup at SS, and the clock nets carry a spaced
routing rule. The outline, pins, macro places and channels of release 1.1
stay. A tile has 27,977 placed cells and the top 29,260 of its own, 253,076
in all, against 27,974, 34,594 and 258,386 in release 1.2.1.

The sign-off figures below come from ``signoff run --record`` on both
levels at commit 6cd34e6 (SIGNOFF PASS at both). The release 1.3 run at
6cd34e6 (``make release`` in a clean checkout) built the same layouts
again, since the flow is deterministic, and its sign-off with the release
bars passed at both levels with the same figures. Figures of the project's
own checks name the make target of that release run which gave them. The
hand-off views are built by ``make handoff`` and listed in
``runs/handoff-manifest.rst``. ``runs/release-1.3.rst`` compares release
1.3 with its baseline, and ``runs/eco-freeze.rst`` keeps release 1.2.1's
figures.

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
The pins stand where releases 1.1 to 1.2.1 had them. The floorplan places
each signal pin from ``flow/mlse_top_pins.tcl``, which ``flow/pin_places.py``
wrote from release 1.2.1's routed top (3add435), with its centre, layer and
size, and ``make pin-places`` finds all 265 of the routed top's signal pins
at their listed centre and layer. Release 1.3's first release run (ee57926)
had placed them again from the netlist, 244 of them elsewhere; that layout
was not handed off (``runs/pins.rst``).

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
(``make handoff`` of the release 1.3 run, ``build/handoff/check/ports_SS.txt``
and ``ports_FF.txt``).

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
     - +77.8 / +27.1
   * - ``sym_ready``
     - ``clk``
     - 810 ps out
     - from a flop
     - +155.0 / +50.0
   * - ``dec_ready``
     - ``clk``
     - 560 ps in
     - unregistered: it enables the output FIFO's pop and the ``dec_valid``
       and ``dec_data`` flops
     - +153.8 / +55.9
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 560 ps out
     - from flops
     - +334.0 / +59.6
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,000 ps in
     - unregistered: decoded into the ``reg_ack``, core request, ``A_INIT``
       and read data flops
     - +2,071.6 / +23.7
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000 ps out
     - from flops
     - +2,722.0 / +57.2
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``
     - 625 ps in, a bound only
     - ``rst_n``: two-flop synchronizer, bypassed in ``test_mode``;
       ``scan_en`` and ``test_mode``: buffered to every scan flop, clock gate
       and reset bypass, never registered
     - +291.0 / no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - 2,500 ps in, a bound only
     - two-flop synchronizer, bypassed in ``test_mode``
     - +2,158.5 / no hold check
   * - ``scan_in``
     - none in func
     - none
     - the first flop of a tile's chain
     - +781.5 (bound) / none
   * - ``scan_out``
     - none in func
     - none
     - the last flop of its chain, in the top's segment
     - +659.1 (bound) / none

``scan_en`` and ``test_mode`` are static in func (held at 0), and the resets
are asynchronous, so their bounds keep the block's own wires short and are no
budget for the chip. In func the block bounds its own wire from a scan pin to
the first flop, and from the last flop to a scan output, to one period of the
clock. In shift every port gets half of the 10 ns tester period outside. The
shift setup slack is +4,088.3 ps at SS and the worst shift hold +12.9 ps at
FF (the top's ``signoff run`` at 6cd34e6, ``slack`` check).

The top's Liberty views, read back as a macro in a wrapper, give every timed
group within 10 ps of these flat slacks at SS, TT and FF, setup and hold
(6.3 ps at most, the same run's ``ports_*.txt``). A view cannot carry the
flat run's credit for clock reconvergence, so it reads hold up to 51 ps worse
than flat on the outputs (``reg_ack``, ``reg_rdata`` +28.7 ps through the FF
view against +57.2 flat), which errs on the safe side.

Clocks
------

``clk`` runs at 800 MHz and ``reg_clk`` at 200 MHz, asynchronous to each other
in func. The block was timed with 30 ps of setup and 8 ps of hold uncertainty
on both clocks. Each clock pin drives a single buffer. The top's tree has 395
buffers on ``clk`` and 6 on ``reg_clk``, whose root carries 16 delay buffers
so that its registers line up with the core's in shift (``doc/plan.rst``,
Register clock in shift; ``make cell-growth`` of the release 1.3 run).

Insertion delay, the mean clock arrival at the port registers of each
domain, from which the port budgets count (the top's ``signoff run`` at
6cd34e6, ``clocks`` check):

============= ========= ========= =========
clock         SS (ps)   TT (ps)   FF (ps)
============= ========= ========= =========
``clk``       451.9     343.3     281.9
``reg_clk``   449.8     332.7     262.8
============= ========= ========= =========

The insertion of ``clk`` at SS is 23 ps shorter than release 1.2.1's 474.4
ps, and that of ``reg_clk`` 50 ps shorter than its 499.5 ps. The port
registers of ``clk`` lie within 8.0 ps of their mean at SS (limit 62.5 ps),
and the clock slew is 33.8 ps at TT. The tree keeps to the bands and
channels. Every clock net of the top, leaf nets included, carries four times
the LEF's spacing on M4 to M7, except the nets into a clock gate's clock pin,
which keep twice the spacing. The tile's nets above the leaf level carry the
same rule on M4 and M5 (``doc/plan.rst``, Clocking), and ``make
ndr-spacing`` of the release 1.3 run finds no ruled wire closer to another
shape than its rule at either level. The chip must tap the
block's ``clk`` pin ahead of its neighbours' registers by this insertion
delay, as the top does for its tiles, or the link budgets do not hold.

Tile taps
~~~~~~~~~

The tree builder counts each tile's own tree (172 ps at SS, the tile's
``signoff run`` at 6cd34e6) at its clock pin, so the tiles are tapped about
170 ps ahead of the top's registers. Flat at SS the tile pins see the clock
at 273.7 to 283.4 ps (``make loop-report`` of the release 1.3 run), which
puts the tiles' registers at about 446 to 455 ps, beside the top's port
registers. Flat timing across the routed top and tiles holds with +54.6 ps at
FF into the tiles and +42.2 ps out of them, and setup with +475.6 and +382.5
ps at SS (``make flat-timing`` of the same run).

Memory branch
~~~~~~~~~~~~~

The twelve SRAM clock pins are not balanced with the registers. Each has a
``BUFx8_ASAP7_75t_L`` beside it, fed from the tree net that reaches it about
80 ps ahead of the registers' mean, to cover the memories' 50 ps input hold
at FF. On the routed top the memories see the clock 66.7 to 114.3 ps ahead
of the registers' mean at SS and 36.8 ps or more at FF (``make
clock-report`` of the release 1.3 run), and hold into them is met at sign-off, where the top's worst
hold at FF is +12.9 ps.

Shift
~~~~~

Both clock pins carry the tester's clock at 100 MHz, in phase, and the block
times the paths between them as paths of one clock. The crossing holds by
+55.1 ps from ``reg_clk`` to ``clk`` and +58.0 ps from ``clk`` to ``reg_clk`` at
FF (flow extraction, ``make shift-chain`` of the release 1.3 run), so the
chip must keep the skew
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
The transfer is four-phase on ``reg_clk``. The access times of each kind of
access at both grades are in ``doc/interface.rst`` (Register port); a record
read can wait behind the solver's 64 record reads. A write of ``A_INIT``
applies at the next core reset.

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
then through a segment of top flops, to ``scan_out[k]``. Release 1.3
stitches the top's flops along the branches of a trial clock tree, band by
band, and enters each tile chain at the flop that the tile's tree clocks
first in the leaf at the chain's end, so every chain's order differs from
release 1.2.1's. The hand-off holds each chain's order
(``mlse_top_scan_order.csv``) and lengths (``mlse_top_scan_chains.csv``).

================================ =============================================
item                             value
================================ =============================================
top chains                       16; their lengths are in ``doc/interface.rst``
                                 (Scan chains) and ``mlse_top_scan_chains.csv``
tile chains                      four a tile
lockup latches                   one (``scan_lockup_15_0``), on chain 15 where
                                 ``clk`` flops pass to ``reg_clk`` flops
shift clock                      100 MHz on both clock pins, in phase
shift mode                       ``scan_en`` = 1, ``test_mode`` = 1
func mode                        ``scan_en`` = 0, ``test_mode`` = 0
================================ =============================================

``test_mode`` bypasses the reset synchronizers and opens the test enable of
every clock gate. Every scan flop has an inverting output, so a chain passes
its data inverted once per flop. The shift simulation passes every chain at
both levels (``make scan-sim-tile scan-sim-top`` of the release 1.3 run, also
part of ``make test``) and fails on a wrong length. No test patterns have
been generated.

Power
-----

The top draws 175.7 mW at the typical corner on the bench run ``workload`` at
1.25 ns (``power`` check of both levels' ``signoff run`` at 6cd34e6). The
activity comes from a simulation without cell delays, so glitch power is left
out.

========================================= ========== ========================================
part                                      mW         source
========================================= ========== ========================================
eight tiles at 12.02 mW each              96.1       tile sign-off
top's own cells and clock tree            16.0       top sign-off
twelve SRAMs, the kit's timing views      27.6       top sign-off
twelve SRAMs, assumed figures             36.0       ``signoff/mlse_top.limits.toml``
total                                     175.7      top sign-off
========================================= ========== ========================================

The assumed SRAM figures are 4 mW per 256x128, 2.5 mW per 256x64, 2 mW per
64x256 and 1.5 mW per 128x64. Both SRAM rows count in the total, so the SRAMs
carry 63.6 mW, and all of it is an estimate. At 0.70 V the block draws about
251 mA, and 36 copies draw about 6.3 W.

Without the SRAMs the block draws 112.14 mW, against 112.81 mW for the
rolled-in RTL on release 1.1's flow and against release 1.3's aim of at most
107.2 mW, which it misses (``runs/recovery.rst``, ``runs/release-1.3.rst``). Registers and clock trees
hold 69% of it, and the recovery stage may not change them.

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
map must give at least this density. Each VDD site then carries about 5.4 mA.

Static drop, with a rail budget of 3% split 2.5% to the top and 0.5% to the
tile (``ir`` check of both levels' ``signoff run`` at 6cd34e6):

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - drop
     - worst at
     - limit
   * - top
     - VDD
     - 2.02% (14.1 mV)
     - a repair buffer, (97.7, 159.6) um
     - 2.5%
   * - top
     - VSS
     - 2.18% (15.2 mV)
     - a clock buffer, (10.1, 180.9) um
     - 2.5%
   * - tile
     - VDD
     - 0.29% (2.00 mV)
     - a clock buffer, (80.6, 76.4) um
     - 0.5%
   * - tile
     - VSS
     - 0.28% (1.99 mV)
     - a clock buffer, (74.8, 77.2) um
     - 0.5%
   * - sum
     - VDD
     - 2.31% (16.1 mV)
     -
     - 3.0%
   * - sum
     - VSS
     - 2.46% (17.2 mV)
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
  (437.3 ps mean at SS).
- ``reg_clk`` running whenever the core leaves reset. ``reg_clk`` may stop
  between register accesses once ``sym_ready`` has risen.
- In shift, one tester clock at 100 MHz on both clock pins, skewed by well
  under 30 ps.
- ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4
  ``reg_clk`` cycles, with the clocks running.
- ``VDD`` at 0.70 V and ``VSS`` on the M9 straps, through bumps at least as
  dense as the assumed sites, for about 175 mW a block. Timing was checked at
  SS (0.63 V, 100 C), TT and FF.
- Chip wiring that meets the pins at release 1.1's places, which release
  1.3 keeps (Outline and pins).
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
  +6.9 ps at the least under the classic bound (hold flat; +10.6 ps at the
  top, +10.1 ps in the tile, ``make crosstalk`` of the release 1.3 run).
  The clock nets' couplings alone take up to 23.04 ps from a hold check at
  the top (``sym_data[108]`` into its capture register) and 21.57 ps flat,
  against the project's 4 ps bound, on checks whose slack covers it. The
  tile keeps the bound (2.81 ps), and the top and flat figures are listed
  in ``signoff/pending``. No analysis gives glitches on quiet nets, and the
  couplings between the top's wires and the tiles' own are in neither
  extraction. No top net runs over a tile.
- The memory orientation item traces each memory's nets through buffers and
  inverters to the logic they reach. All twelve memories pass on the
  stitched and routed top at both grades, but the west column of symbol
  buffers (``u_symbuf0`` to 2) is marginal: their write data comes from the
  input registers behind them, and the logic centre of ``u_symbuf1`` lies
  3.2 um behind its pin edge (the item allows half the memory's width, 8.4
  um). Their write paths keep over 400 ps of setup at 900 MHz.
- The bench's freeze allowance (16 core cycles at 800 MHz, 18 at 900 MHz)
  is derived from both clock periods, but no run fails when it is forced
  back to 16 at 900 MHz: the simulation has no metastability, so the
  acknowledge comes a reg_clk period early, and stalls pull the hand-over
  well before the decision step. An allowance of 0 fails 3 of 30 seeds of
  the random freeze run without stalls.
- The bench's case reader compares characters with ``"\r"``, which the
  language's table of string escapes does not list. The project's simulator
  (``tools/README.rst``) reads it as the letter r, so a bench run in that
  simulator splits case names at an r and does not find ``workload``,
  ``zero_error``, ``short`` or ``target``; the bench runs only as the
  sign-off command builds it, which reads a carriage return.
- SRAM timing, power and drop are estimates from typical abstract views, and
  the memories have no layout in the GDS.
- Power leaves out glitches, and it counts the SRAMs both by their kit views
  and by the assumed figures. Without the SRAMs it is 112.14 mW, over release
  1.3's aim of 107.2 mW (``signoff/pending``).
- The planned trees fill the vertical channels' M5 and M7 at their feet
  above the south band to 122% and 115% of the usable tracks at global
  route, against a mean under 85% along the channels; global routing had no
  overflow and detailed routing no violation (``make channel-usage``,
  ``runs/planned-trees.rst``).
- The sign-off command's DRC checks a sample of the 10 um windows, 314 of the
  top's 1,568 and 36 of the tile's 81 in the sign-off runs at 6cd34e6. Further
  draws judged 694 of the top's windows and 66 of the tile's on release 1.1's
  layouts, and none were drawn on release 1.3's. The router's own check
  covers the whole die and found no violation at either level.
- The kit has no LVS deck and no antenna rules. LVS traced the metal to the
  cells' pins and extracted no device, and one set of RC rules serves SS and
  FF, so the hand-off SPEF is one extraction under three corner names.
- No test patterns, so no fault coverage figure, and the scan capture check
  has no per-flop expected values.
- The crossings check is structural. Gray coding, pulse widths and data
  stability are left to the bench, and the crossing from ``scan_in`` into the
  tiles' scan inputs is taken as static on its reason.
- The equivalence and RTL checks compare func only. In the tile, 80 of
  16,693 compare points of the RTL check rest on 20,000 random cycles instead
  of a proof (the tile's ``signoff run`` at 6cd34e6).
- One mutant of the top's control logic, the statistics port's capture
  strobe without its reset, survives as equivalent at every port under the
  block's reset (the top's ``signoff run`` at 6cd34e6, ``mutants`` check).
- ``dec_ready`` is unregistered inside the block, so its 560 ps budget is
  the tightest input budget on ``clk``.
- The register port's input hold at FF is +23.7 ps, the block's smallest port
  margin, because ``reg_clk``'s delay chain delays its capture registers.
- The Liberty views carry func timing only; shift is not in the hand-off
  views, and they read output hold up to 51 ps worse than flat timing.
