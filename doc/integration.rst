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

Power and static IR drop have not been measured yet. The SRAM powers that the
drop analysis will use are 4 mW per 256x128, 2.5 mW per 256x64, 2 mW per
64x256 and 1.5 mW per 128x64 macro; the six symbol buffers alone draw 24 mW in
the west band. The drop is shared 0.5% to the tile and 2.5% to the top.
