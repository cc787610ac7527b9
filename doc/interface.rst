MLSE detector slice: interface
==============================

This document gives what is seen at the ports and registers of ``mlse_top``
and of the tile ``mlse_tile``, fully enough to verify the block from. The
function and the schedule are in ``doc/plan.rst``.

Top-level ports
---------------

================ ===== ===== ======= ===================================================
port             dir   width clock   meaning
================ ===== ===== ======= ===================================================
``clk``          in    1             core clock, 800 MHz
``rst_n``        in    1     async   core reset, active low, at least 8 ``clk`` cycles
``reg_clk``      in    1             register port clock, 200 MHz
``reg_rst_n``    in    1     async   register port reset, active low, at least 4 ``reg_clk`` cycles
``sym_valid``    in    1     clk     input word valid
``sym_ready``    out   1     clk     input word accepted when both are high at a rising edge
``sym_data``     in    112   clk     symbol k: I in bits 14k+6..14k, Q in bits 14k+13..14k+7
``dec_valid``    out   1     clk     output word valid
``dec_ready``    in    1     clk     output word taken when both are high at a rising edge
``dec_data``     out   32    clk     symbol k: I decision in bits 4k+1..4k, Q in bits 4k+3..4k+2
``reg_req``      in    1     reg_clk request, held until ``reg_ack`` rises
``reg_write``    in    1     reg_clk 1 for a write, held with ``reg_req``
``reg_addr``     in    12    reg_clk register word address, held with ``reg_req``
``reg_wdata``    in    32    reg_clk write data, held with ``reg_req``
``reg_ack``      out   1     reg_clk acknowledge
``reg_rdata``    out   32    reg_clk read data, valid while ``reg_ack`` is high
``scan_en``      in    1             scan shift enable, 0 in functional mode
``test_mode``    in    1             test mode, 0 in functional mode
``scan_in``      in    16    clk     scan chain inputs
``scan_out``     out   16    clk     scan chain outputs
================ ===== ===== ======= ===================================================

Both links are valid/ready: ``sym_valid`` and ``dec_valid`` may rise
without waiting for ready, and must then stay high with their data unchanged
until the transfer. ``sym_ready`` and ``dec_valid`` come straight from flops.
Word n of the input stream is the n-th transfer after ``sym_ready`` first
rises after a core reset. Output word v holds the decisions of symbols 8v to
8v+7 of that stream, in order.

``sym_ready`` stays low from a core reset until the table initialization has
finished, and whenever the input FIFO is full. Decisions of input word n leave
only once input word n + 915 or so has been taken: with no input there is no
output.

Register port
~~~~~~~~~~~~~

A transfer is four-phase: the requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``; the port raises ``reg_ack`` (with
``reg_rdata`` for a read) when the access is done; the requester drops
``reg_req``; the port drops ``reg_ack``. The requester raises ``reg_req``
again only after ``reg_ack`` has fallen. A request that is up when the
register-port reset ends is served then as a new access. An access completes
with no traffic and with ``dec_ready`` held low.

Access times count ``reg_clk`` cycles from the edge that first samples
``reg_req`` high to the first edge that samples ``reg_ack`` high, with the core
clock running, outside a core reset and the table initialization after it.
An access to ``ID`` or ``A_INIT`` is answered at the edge that samples the
request. Any other crosses into the core, which answers at most t ``clk``
cycles after that edge: up to the first ``clk`` edge, which the first
synchronizer stage takes, one cycle for the second stage, the access (one
cycle for a register, four for a table word, five for a record), and the cycles in which a user of higher priority holds the macro (Colliding
requests). A constants load or a record write holds it for one cycle, the
solver's 16 table writes with the two loads between them for 18, and the
solver's 64 record reads of period P, which start after step 512P + 1443 and
have nine record writes between them, for 73; the priority stays, so a record
read can wait behind all of the solver's reads. One ``clk`` edge lost to
metastability adds a cycle, so ``reg_ack`` is seen at most
ceil((t + 1) ``clk`` periods / 5 ns) + 4 cycles after the request: the first
``reg_clk`` edge at or after the answer, one edge lost to metastability, the
second synchronizer stage, the ``reg_ack`` flop and the edge that sees it. It
is seen at least floor((t - 1) ``clk`` periods / 5 ns) + 4 cycles after it.

============================================ ======= ======== ========
access                                       t       800 MHz  900 MHz
============================================ ======= ======== ========
``ID``, ``A_INIT``                           \-      1        1
other registers and unlisted addresses,      3       4 to 5   4 to 5
every write
table word                                   6 to 7  5 to 6   5 to 6
table word behind the solver's table writes  24      up to 11 up to 10
record                                       7 to 8  5 to 7   5 to 6
record behind the solver's record reads      80      up to 25 up to 22
============================================ ======= ======== ========

Scan chains
~~~~~~~~~~~

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) top chain k runs from
``scan_in[k]`` through chain 2 (k mod 2) and chain 2 (k mod 2) + 1 of tile
k div 2, then through a segment of top flops, to ``scan_out[k]``. A tile's four
chains hold 1,388 flops each. The top segment holds 451 flops on chains 0, 3,
6, 9 and 12 and 452 on the others, so a top chain holds 3,227 or 3,228 flops,
at both grades. The RTL joins the tile chains to ``scan_in``, and the top
segments are stitched in after placement. Chain 15 ends on the ``reg_clk``
flops behind a lockup latch. Every scan flop has an inverting output, so a
chain passes its data inverted once per flop. In ``func`` the scan inputs are
ignored and the scan outputs carry no defined value.

Registers
---------

Word addresses on ``reg_addr``. Reads of unlisted addresses return zero;
writes to read-only or unlisted addresses are acknowledged and ignored.
Bits outside the listed fields read 0.

================= ==== ======================================================
address           type content
================= ==== ======================================================
0x000 ``ID``      RO   0x4D4C5345
0x001 ``A_INIT``  RW   bits 11..0 A_r, bits 27..16 A_i of the target for
                       generations 0 to 2; reset 0 by ``reg_rst_n`` only
0x002 ``TARGET``  RO   bits 11..0 A_r, bits 27..16 A_i of the last target that
                       the solver computed, held or not (0 after a core reset)
0x003 ``STATUS``  RO   bit 0 table initialization done; bit 1 ``HELD``, the
                       last period solved was held (release 1.2); bits 31..16
                       number of targets computed since the core reset (wraps)
0x004 ``R0``      RO   R0 of the last period solved (0 after a core reset)
0x005 ``R1R``     RO   R1R of the last period solved (0 after a core reset)
0x006 ``R1I``     RO   R1I of the last period solved (0 after a core reset)
0x007 ``CONTROL`` RW   bit 0 ``FREEZE``; other bits read 0; reset 0 by
                       ``rst_n`` (release 1.2)
0x008 ``WRITTEN`` RO   bits 11..0 A_r, bits 27..16 A_i of the target of the
                       last generation written into the tables, by the
                       initialization or the solver; it changes with the
                       first table write of a generation; 0 until the
                       initialization is done (release 1.2)
0x400 to 0x5FF    RO   table I: word w (0 to 63), bits 32k+31..32k at
                       0x400 + 8w + k
0x600 to 0x7FF    RO   table Q, laid out alike
0x800 to 0x8FF    RO   autocorrelation memory 0: address w (0 to 127), S0I at
                       0x800 + 2w, S0Q at 0x800 + 2w + 1
0x900 to 0x9FF    RO   autocorrelation memory 1: S1R at 0x900 + 2w, S1I at
                       0x900 + 2w + 1
================= ==== ======================================================

Target freeze
~~~~~~~~~~~~~

Release 1.2 lets the controller hold the adapted target, for example while the
upstream equalizer retrains or the line is lost, and let adaptation go on
afterwards. The solver keeps summing, dividing and updating ``R0``, ``R1R``,
``R1I``, ``TARGET`` and the count in ``STATUS`` in every period. In the cycle in
which it hands period P's target to the constant generator, ``FREEZE`` as it
stands decides:

- 0: generation P+3 gets the computed target, as in release 1.1;
- 1: the constant generator keeps its present target and the solver writes it
  into set (P+1) mod 2 of the tables, so generation P+3 has the target of
  generation P+2, and ``HELD`` reads 1.

Generations 0 to 2 always take the ``A_INIT`` copy, and a frozen period 0
makes generation 3 keep it too. The tables are written once a period, so
every engine of every tile has the same target in each generation.

With no stall the hand-over falls in the cycle of step 512P + 1552, which is
period P's point of decision; stalls bring it to an earlier step, never before
the cycle after step 512P + 1443 (``doc/plan.rst``, Target freeze). A write of
``CONTROL`` whose ``reg_ack`` has risen by step 512P + 1443 always counts for
period P. Steps are numbered from the first step after the core reset
(``doc/plan.rst``, Step).

The core writes ``FREEZE`` in the cycle that raises its acknowledge, and
``reg_ack`` follows within four ``reg_clk`` cycles: two synchronizer stages,
one edge lost to metastability and the ``reg_ack`` flop. At most one step runs
in each ``clk`` cycle, so a write can still count for period P if its
``reg_ack`` rises by the decision step plus the number of whole ``clk`` cycles
in four ``reg_clk`` cycles. A write whose ``reg_ack`` rises later never counts
for period P, and counts from period P+1 on. Between the two bounds either
outcome is allowed.

========= ============ ============ ================= ==========================
grade     ``clk``      ``reg_clk``  ``clk`` cycles in latest ``reg_ack`` that
                                    4 ``reg_clk``     can count for period P
========= ============ ============ ================= ==========================
800 MHz   1.25 ns      5.0 ns       16                512P + 1568
900 MHz   1.111 ns     5.0 ns       18                512P + 1570
========= ============ ============ ================= ==========================

Colliding requests
~~~~~~~~~~~~~~~~~~

Each macro takes one access a cycle. The datapath takes its fixed steps, and
the table initialization, the solver and the register port take the remaining
cycles in that order of priority.

=========================================== =================================================
case                                        outcome
=========================================== =================================================
port read of a table word while the solver  each 32-bit read returns the word as it is in
writes that word                            the cycle the read is served: before or after the
                                            solver's write, so the order is free; the 8 reads
                                            of one 256-bit word can straddle a write
port read of a record while the collector   as above: the old or the new record, order free
writes it
port read of a table word during the table  the read is served after the initialization, so
initialization                              it returns the initialized word
port write of ``A_INIT`` in mid-traffic     takes effect at the next core reset only; the
                                            running generations and the solver are unchanged
port write of ``A_INIT`` while the core     the core's copy is frozen while its request is
copies it after a reset                     up: it gets either the old or the new value
                                            whole, never a mix; order free
core reset during a core-side access        if the core had answered before the reset, the
                                            read may complete with that answer; otherwise it
                                            is served again after the reset and returns the
                                            post-reset value (tables after initialization,
                                            records as the reset left them); a write of
                                            ``CONTROL`` either takes effect before the reset,
                                            which then clears ``FREEZE``, or is served again
                                            after it; read ``CONTROL`` back
register-port reset during an access        ``reg_ack`` falls within 3 ``reg_clk`` cycles and
                                            the access ends: a write of ``A_INIT`` is lost
                                            (``A_INIT`` is cleared); a write of ``CONTROL``
                                            takes effect if the core has taken it and is
                                            lost otherwise, ``FREEZE`` then keeping its
                                            value, and from the ports either outcome can be
                                            seen, so read ``CONTROL`` back; a read has no
                                            effect
core and register resets together           both sides restart; ``A_INIT`` is 0 and the
                                            tables are initialized with it
write of ``CONTROL`` inside the window of a ``FREEZE`` decides period P with the old or
period                                      the new value, order free; either way every engine
                                            has one target in generation P+3
write of ``CONTROL`` during the table       ``FREEZE`` takes the new value at once; the
initialization                              initialization still writes the ``A_INIT`` copy,
                                            and ``FREEZE`` first decides at period 0
write of ``CONTROL`` during the solver's    the writes already carry the target decided at
table writes                                the hand-over; the new value decides from the
                                            next period on
core reset with ``FREEZE`` set              ``FREEZE`` and ``HELD`` read 0; generations 0 to
                                            2 take the ``A_INIT`` copy and generation 3 the
                                            target computed from period 0
``FREEZE`` in ``shift`` and capture         its flop is a scan flop and shifts with the
                                            chain; after test mode ``A_INIT`` is undefined
                                            until a register-port reset, and ``FREEZE`` and
                                            every other core register until a core reset,
                                            so both resets are applied before func use
=========================================== =================================================

Tile ports
----------

``mlse_tile`` has ENGINES engine pairs (2). Every data input is registered
inside the tile near its pin, and every output comes from a flop. All data
ports are on ``clk`` and change only at steps. ``acc_take`` is a one-step
pulse, and ``acc_valid`` is high for the four beats of a record. A reset
clears ``acc_valid``, and it stays low until the four beats of the record that
the next ``acc_take`` asks for.

================ ===== ===== =====================================================
port             dir   width meaning
================ ===== ===== =====================================================
``clk``          in    1     core clock
``rst``          in    1     core reset, active high, synchronous, from a top flop
``step``         in    1     step enable, from a top flop
``sym_a``        in    14    pair A stream: I in bits 6..0, Q in bits 13..7
``start_a``      in    1     pair A window start, with the window's first symbol
``sym_b``        in    14    pair B stream
``start_b``      in    1     pair B window start
``cst_i``        in    64    constants bus, table I word, one beat a step
``cst_q``        in    64    constants bus, table Q word
``cst_load_a``   in    1     beat for pair A's shadow registers
``cst_load_b``   in    1     beat for pair B's shadow registers
``acc_take``     in    1     one-step request for the last finished record
``dec``          out   4     decision of one symbol a step: I in 1..0, Q in 3..2
``acc_valid``    out   1     record beat valid
``acc_data``     out   32    record beat: S0I, S0Q, S1R, S1I in four steps
``scan_en``      in    1     scan enable, buffered, never registered
``test_mode``    in    1     test mode, buffered, never registered
``scan_in``      in    4     scan chain inputs
``scan_out``     out   4     scan chain outputs
================ ===== ===== =====================================================

Constants beats for one pair come in four consecutive steps, beat 0 first
(bits 63..0 of the 256-bit word). A pair's shadow registers take a beat at
each step with its ``cst_load`` high, in order, and the count restarts after
four. With ENGINES = 2 pair A is engines 0 and pair B engines 1.
