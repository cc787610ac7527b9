MLSE detector slice: integration notes
======================================

These notes are for the chip team that places ``mlse_top`` 36 times, 18 per
polarization. The function, ports and registers are in ``doc/plan.rst`` and
``doc/interface.rst``.

Block outline
-------------

============================ =================================================
item                         value
============================ =================================================
die                          553.72 x 277.02 um (0.153 mm2)
tile                         88.07 x 88.56 um, eight copies in R0
signal routing               M1 to M7; M8 and M9 carry power only
symbol link pins             west edge
decision link pins           east edge
register port, clocks,       south edge
resets and test pins
============================ =================================================

The outline follows the trial placement (``runs/placement-top.rst``); the
routed figures replace it once the block is routed.

Clocks and resets
-----------------

- ``clk`` runs at 800 MHz and ``reg_clk`` at 200 MHz, asynchronous to each
  other. In scan shift both come from the tester at 100 MHz, in phase.
- ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``reg_rst_n`` for
  at least 4 ``reg_clk`` cycles. Both may be asserted and released at any
  time; the block synchronizes both edges. ``reg_clk`` must run for the core to
  leave reset, because the core copies ``A_INIT`` from the register domain.
- ``sym_ready`` and ``dec_valid`` fall within 3 ``clk`` cycles of ``rst_n``
  falling, and ``reg_ack`` within 3 ``reg_clk`` cycles of ``reg_rst_n``.

Port timing
-----------

The block's budgets assume 810 ps outside on the symbol link, 560 ps on the
decision link and 2.0 ns on the register port, each against the block's mean
clock arrival at its port registers. Every input of the links goes straight
into a flop and every output leaves a flop. ``rst_n``, ``reg_rst_n``,
``scan_en`` and ``test_mode`` are taken as static or asynchronous in
functional mode.

Latency and throughput
----------------------

The block takes one input word and returns one output word a cycle under
sustained traffic. Decisions of input word n leave once input word n + 915
or so has been taken, so the block holds about 915 words of decisions while
its input is idle. After a core reset the first input word is accepted once
the core has copied ``A_INIT`` and written all 64 words of both target tables.

Power
-----

The top's workload draws 175.5 mW and each tile 12.0 mW at the typical corner
(sign-off runs in ``runs/backend-top.rst`` and ``runs/backend-tile.rst``); the
SRAM figures rest on the requirements' assumed powers (4 mW per 256x128,
2.5 mW per 256x64, 2 mW per 64x256, 1.5 mW per 128x64) and are estimates.

The static drop is judged with supplies fed at assumed bump sites on M9, a
checkerboard about 43 um apart over the crossings of each rail's M9 and M8
straps: VDD at (7.36 + 43.2 i, 7.36 + 43.2 j) um for i + j even (46 bumps) and
VSS at (4.16 + 43.2 i, 4.16 + 43.2 j) um for i + j odd (45 bumps), each feeding
its strap over 12 um, as under a 16 um pad. The chip's real bump map must give
at least this density. With these sites the top's drop is 4.5% against its
2.5% share, so the top's grid is not yet dense enough over the tiles and the
south memories. Each tile is fed by the top's M6 straps where they cross its
M5 straps, every 5.4 um across and 10.8 um up; its own drop is 0.30% against
its 0.5% share.
