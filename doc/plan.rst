MLSE detector slice: specification
==================================

The block is the adaptive-target post-filter and MLSE detector for one
polarization of a 1.6T coherent DSP. It takes 8 equalized, carrier-recovered
symbols a cycle on the symbol link and returns 8 decisions a cycle on the
decision link, at 800 MHz on ASAP7. We build it as eight identical hardened
tiles (``mlse_tile``) under one top level (``mlse_top``) that holds all twelve
SRAMs. The chip carries 36 copies, 18 per polarization, for 230.4 GBd on the
line.

This document is the specification. Ports, registers and the outcome of
colliding requests are in ``doc/interface.rst``. The reference model in
``model/`` implements this document bit for bit, and the testbench compares
the RTL against it.

Function
--------

Symbols and decisions
~~~~~~~~~~~~~~~~~~~~~

A symbol is a complex sample with 7-bit two's complement I and Q (range -64
to 63). Each dimension carries PAM4 with levels -48, -16, +16 and +48, which
we number 0 to 3. The slicer thresholds are -32, 0 and +32, and a sample on a
threshold goes to the upper level:

=============== ======= ===== ===========
sample r        level   index decision
=============== ======= ===== ===========
r < -32         -48     0     ``00``
-32 <= r < 0    -16     1     ``01``
0 <= r < 32     +16     2     ``11``
r >= 32         +48     3     ``10``
=============== ======= ===== ===========

The decision of a dimension is the Gray code of the detected level (last
column). The detector decides each dimension separately, so every symbol gets
a 2-bit I decision and a 2-bit Q decision.

Windows
~~~~~~~

The symbol stream is cut into sub-blocks of 64 symbols. Sub-block *j* decides
symbols 64j to 64j+63. It is detected in a window of 128 symbols, 64j-32 to
64j+95: 32 warm-up symbols, the 64 decided ones and 32 trace-back symbols.
Within a window we number symbols by their window index *i* from 0 to 127.
Symbols before the first input word are zeros.

Each window is detected by one engine pair: an I engine and a Q engine. A
window never depends on anything before its first symbol. At window index 0
the post-filter's previous symbol, the tentative decisions and all state
metrics are taken as zero, as stated below.

Target
~~~~~~

The target is a complex coefficient a = a_r + j a_i, each part a 12-bit two's
complement number with 10 fraction bits. We write A_r and A_i for the integer
codes (a_r = A_r / 1024, range -2048 to 2047).

Each window uses the target of its generation. The generation of sub-block *j*
is its update period, floor(j / 64) (an update period is 4,096 symbols). The
target of generation G is:

- for G = 0, 1 and 2, the value of register ``A_INIT`` that the core copied at
  its last reset;
- for G >= 3, the value that the solver computed from the statistics of period
  G - 3.

Constants
~~~~~~~~~

For a target (A_r, A_i) the constant generator forms 20 constants for each
dimension, in quarter-symbol units (two fraction bits), as 12-bit two's
complement numbers. With L(k) the level of index k and rnd() rounding to the
nearest integer with ties away from zero:

- expected value E[p][c] = 4 L(c) + rnd(A_r L(p) / 256), for the previous
  level p and the current level c, in both dimensions;
- cross term of the I engine X_I[q] = rnd(-A_i L(q) / 256);
- cross term of the Q engine X_Q[q] = rnd(A_i L(q) / 256),

where q is the tentative level of the other dimension's previous symbol. The
largest magnitude is 4 x 48 + 2048 x 48 / 256 = 576, well inside 12 bits.

A 256-bit target-table word holds the constants of one dimension:

=========== =============================================
bits        content
=========== =============================================
12k+11..12k E[p][c] with k = 4p + c (k = 0 to 15)
12k+11..12k X[q] with k = 16 + q (k = 16 to 19)
251..240    A_r (table I) or A_i (table Q)
255..252    zero
=========== =============================================

Post-filter
~~~~~~~~~~~

The post-filter of a pair forms y = r_k + a r_(k-1) in quarter-symbol units.
With r_k the current symbol and rp its predecessor in the window (rp = 0 at
window index 0):

- Y_I = 1024 r_I + A_r rp_I - A_i rp_Q, y_I = floor(Y_I / 256)
- Y_Q = 1024 r_Q + A_r rp_Q + A_i rp_I, y_Q = floor(Y_Q / 256)

floor() is an arithmetic shift right by 8. y fits in 12 bits (magnitude at most 1,280).

Branch metrics
~~~~~~~~~~~~~~

For each engine and each branch from previous level p to current level c:

- the cross term is X[q], where q is the slicer index of rp of the other
  dimension (for the I engine, q = index(rp_Q)); at window index 0 the cross
  term is zero;
- d = y - E[p][c] - cross term, a 14-bit signed number;
- u = floor(abs(d) / 8);
- bm[p][c] = 255 if u >= 32, else floor(u * u / 4).

A branch metric is 10 bits wide and never exceeds 255. One level spacing (32
symbol units) gives 64.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State metrics sm[0..3] are 10-bit unsigned numbers that wrap modulo 1,024 and
are never normalized. We write a <m b (a is smaller than b modulo) when bit 9
of (a - b) mod 1024 is set. At each window index i:

- the old metrics are sm_old[p] = 0 for every p if i = 0, else the registered
  metrics;
- candidate t[p][c] = (sm_old[p] + bm[p][c]) mod 1024;
- sm_new[c] is the candidate of the smallest p for which no other candidate
  of c is smaller modulo, and sel[c] is that p. In hardware, p = 0 against
  1 and 2 against 3, the higher index winning only when strictly smaller,
  then the two winners alike.

With branch metrics at most 255 and every state reachable from every state,
the metrics of one step spread by at most 255, and two candidates of one state
differ by at most 510. The modulo compare resolves differences below 512, so it
always agrees with a compare of the unwrapped sums, and the tournament gives the
lowest index among the true minima.

Survivors and decisions
~~~~~~~~~~~~~~~~~~~~~~~

Each state keeps a register-exchange survivor path of the 32 most recent level
indices, for window indices i-31 to i. At window index i:

- path_new[c] = path_old[sel[c]] without its oldest entry, followed by c;
- best is the state with the smallest sm_new, by the same tournament;
- the output decision for window index i - 31 is the oldest entry of
  path_new[best].

Only the outputs for window indices 32 to 95 (the sub-block's own symbols,
produced at window indices 63 to 126) leave the engine. Entries older than the
window are shifted out by index 31, so survivors need no clearing.

Statistics
~~~~~~~~~~

For each decided symbol (window indices 32 to 95) the pair forms the slicer
errors e_I = r_I - L(index(r_I)) and e_Q alike (range -16 to 15), and, with ep
the errors of the window's previous symbol (index i - 1, so index 31 for the
first), accumulates in 32-bit two's complement:

- S0I = sum of e_I * e_I
- S0Q = sum of e_Q * e_Q
- S1R = sum of e_I * ep_I + e_Q * ep_Q
- S1I = sum of e_Q * ep_I - e_I * ep_Q

A sub-block's record is (S0I, S0Q, S1R, S1I).

Solver
~~~~~~

When the 64 records of period P are in, the solver sums them:
R0 = sum of (S0I + S0Q), R1R = sum of S1R, R1I = sum of S1I, each in 32 bits
(R0 is at most 2^21, so no sum overflows). It then computes

- A_r = Q(-R1R, R0) and A_i = Q(-R1I, R0), where Q(N, R0) = 0 for R0 = 0, and
  otherwise N * 1024 / R0 rounded to the nearest integer with ties away from
  zero, then saturated to -2,048 .. 2,047.

A shared restoring divider computes floor(2048 abs(N) / R0), stopping early at
2^13 (saturation); the rounded magnitude is that quotient plus one, halved.
R0 = 0 always comes with R1 = 0, since the errors are then all zero.

The target of period P serves generation G = P + 3.

Architecture
------------

Step
~~~~

The whole datapath runs in lockstep on one enable, the *step*. The top allows a
step when the input FIFO holds a word that no step in flight has taken and the
output FIFO has room for every word that the steps in flight can push. The
decision is registered once, then again in each band of the top and at the
tile edges, so that every datapath register of the top and the tiles sees the
same step in the same cycle. A cycle without a step changes no datapath state;
clock gates hold those registers. Every clock gate's enable is the step OR the
local synchronous reset, so a reset acts while no step runs.

We number steps n = 0, 1, 2, ... from the first step after a core reset. Step n
takes input word n. When the output FIFO has room and no earlier word waits,
the cycle after the ``clk`` edge that transfers word n allows step n, the core
registers the decision at the next edge and each band again at the one after,
so the datapath registers take step n at the third edge after the transfer;
a step never runs earlier. All schedule figures below are in steps, so stalls
on either link never disturb the schedule. With no input there is no step and no
output: the decisions of the last words stay inside until more words arrive.

The input FIFO holds 4 words and the output FIFO 12, the least that gives
one step every cycle under sustained traffic.

The schedule repeats every 3,072 steps (the symbol buffers cycle every 1,536
words and the reorder buffers every 1,024 steps), apart from the start-up
after a reset, when the first super-blocks, records and loads do not exist yet.

Symbol writer
~~~~~~~~~~~~~

Input word n (8 symbols, symbol k in bits 14k+13..14k) is written at step n + 1
to symbol buffer (n div 256) mod 6, address n mod 256, with bits 127..112 zero.
The writer fills one macro for 256 steps and then moves to the next.

Lanes and streams
~~~~~~~~~~~~~~~~~

A super-block *s* is 64 words (512 symbols, sub-blocks 8s to 8s+7). Lane
g = s mod 8, served by tile g, detects super-block s. It reads the super-block
as one stream of 72 words: 4 warm-up words of s-1, the 64 words of s and 4
trace-back words of s+1. Stream position t (0 to 575) is the symbol
512s - 32 + t. We define

- D = 384, the schedule offset;
- T_s = 64s + D + g, the step at which stream position 0 is loaded into the
  lane's output register; position t is loaded at step T_s + t.

Sub-block 8s + i (i = 0 to 7) has its window at stream positions 64i to
64i+127, so window index 0 is loaded at W = T_s + 64i. Pair A (engines 0)
takes even i, pair B (engines 1) odd i, each for 128 steps, 64 steps apart.
Each pair is therefore busy in every step.

Reads:

- The lane reads stream word k (positions 8k to 8k+7, global word 64s - 4 + k)
  from its symbol buffer at step T_s + 8k - L with the read lead L = 3, for
  k = 0 to 63. Stream words that would lie before word 0 (the warm-up words of
  s = 0) are not read: the lane supplies zeros.
- Stream words 64 to 71 (global words 64s+60 to 64s+67) are read by the
  lane's second read, at step T_s + 8k - 6. At those steps the lane's normal
  read already serves super-block s+8, which starts at T_(s+8) = T_s + 512.

Every read step of lane g falls on phase (D + g - 3) mod 8 (normal) or
(D + g + 2) mod 8 (second read). The second read of lane g shares its step
with the normal read of lane (g + 5) mod 8, which is then in the middle of
super-block s+5, four or more super-blocks away, so in another macro.

Successive super-blocks start 65 steps apart, except from lane 7 to lane 0
(57 steps), so the second reads of lanes 7 and 0 overlap by 7 steps The top
keeps one second-read serializer for the even lanes and one for the odd.

Each read's data is captured in the cycle after the read, by a register
enabled from the registered read strobe and not by the step, because the
macro's output is lost after a cycle without an access. The lane loads the
captured word into its serializer in time for position 8k.

Streams to the tile:

- ``sym_a`` carries the normal stream in every step, ``start_a`` marks
  positions 0, 128, 256 and 384 of each super-block (pair A's window starts).
- ``sym_b`` carries the normal stream, except at positions 512 to 575 of a
  super-block (positions 0 to 63 of the next one on the lane), where it
  carries the second-read stream. ``start_b`` marks positions 64, 192, 320
  and 448.

Lane g's first super-block is s = g, from T_g = 65g + D.

Tile
~~~~

A tile holds ENGINES engine pairs (planned and set to 2, see sizing). Each
pair has an I and a Q engine, each with its half of the post-filter, a
branch-metric unit, a 4-state add-compare-select and a 32-deep survivor memory,
and shares the statistics accumulators. The constants arrive in shadow
registers. A window-start marker travels with the window's first symbol down
the pipeline, and each stage (post-filter, branch metrics, compare-select)
copies its part of the shadow constants to its active copy, and clears its own
state where the function says so, when the marker reaches it. So the last
symbols of the outgoing window keep their constants, and an engine holds no
state about generations.

Tile latencies, in steps, counted from the step that loads the lane's output
register with a position:

============================ ======= =====================================
event                        steps   note
============================ ======= =====================================
tile input register          1       every data input is registered near its pin
decision on ``dec``          8       decision of window index i-31 after index i
statistics accumulators      4       the record is final 4 steps after index 95
============================ ======= =====================================

So the decision of symbol 512s + m (m = 0 to 511) is loaded into the tile's
``dec`` register at step T_s + m + 71. A tile returns one decision a step in
symbol order: its pairs take turns every 64 steps.

The top collects a record by a one-step pulse on ``acc_take``, loaded into the
top's register at step C. The tile registers it at C+1 and drives the four
beats S0I, S0Q, S1R, S1I on ``acc_data`` with ``acc_valid`` from its output
register, loaded at steps C+2 to C+5. It sends the record of the pair whose
window ended last.

Records and statistics store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record of the window that starts at W on lane g is final after step W+99
and stays in the accumulators until step W+163. The top collects it with
``acc_take`` at C = W + 100 + 7g, so at phase (8g + 36) mod 64, captures beat
b at step C+3+b, and writes it at step C+7 = W + 107 + 7g to both
autocorrelation memories: memory 0 takes (S0I, S0Q), memory 1 (S1R, S1I), at
address {P mod 2, j mod 64} for sub-block j of period P. Records arrive one
every 8 steps.

Solver timing: the last record of period P is written at step 512P + 1443, and
the first record of period P+2 overwrites address {P mod 2, 0} at step
512P + 1515. The solver starts after step 512P + 1443 and reads the 64 records
in address order, in any cycle that the record writes leave free. It reads at
least one record every 8 steps, so it stays ahead of the overwrites of period
P+2.

Target tables and constants bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table I and table Q hold one word per engine and set, at address
16 set + 2g + pair (set = generation mod 2, g the tile, pair 0 for A and 1 for
B). Words 32 to 63 are initialized like the others and never loaded.
For the window that starts at W on lane g, the top reads the pair's word from
both tables at step R = W - 64 + 7g, so at phase 8g mod 64, in lane g's own
8-step slot. It sends the two words on the constants bus in four beats (bits
64b+63..64b of each word on ``cst_i`` and ``cst_q``, with ``cst_load_a`` or
``cst_load_b`` of tile g) loaded into the bus register at steps R+2 to R+5.
The tile registers each beat at its pins and the shadow registers are
complete after step R+6, at least 9 steps before the window's first symbol
reaches the tile's input register.

Generation G = P + 3 is written into set (P + 1) mod 2. The last load of
generation P + 1, from that set, is at step 512P + 1784, and the first load of
generation P + 3 at step 512P + 1856. The solver writes its 16 words into both
tables (one address a cycle, both tables together) in cycles after step
512P + 1784 and before step 512P + 1856, leaving the load cycles alone. The
loads between read the other set.

After every core reset, before ``sym_ready`` rises, the table initialization
writes the constants of the copied ``A_INIT`` into all 64 words of both tables
(64 cycles). Generations 0 to 2 use them.

Decision collector, reorder and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers each tile's decision once (step T_s + m + 72) and shifts it
into the lane's 64-bit pack register (step T_s + m + 73), 16 decisions to a
word, decision m mod 16 = k in bits 4k+3..4k. Word k of super-block s
(decisions 16k to 16k+15) is complete after step T_s + 16k + 88 and is written
at step T_s + 16k + 89 to reorder buffer s mod 2, address
32 ((s div 2) mod 8) + k.

The output side reads word k of super-block s at step
64s + K + (s mod 2) + 2k with K = 914. Buffer 0 is written on odd steps and read
on even ones, buffer 1 the other way round, and each read follows its write by
at least one step (the bound is met exactly by word 31 of lanes 6 and 7). Each
read is captured in the cycle after it and pushed into the output FIFO as two
32-bit words, the lower half first. One super-block in two is read one step
later, which the output FIFO absorbs.

Decisions of input word n therefore leave after about n + 915 steps. The first
output word leaves after step 914.

Choice of the schedule figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- D: a lane may start reading super-block s only once the writer has left
  every macro that the first reads touch, and must finish its second reads
  before the writer comes back to them, 1,280 steps after leaving. The
  schedule check passes for D from 228 to 819 with the leads below. We take
  D = 384 = 6 x 64, over 150 steps from either end, which puts every lane's
  window starts on phase g of 64 and its reorder writes on phase g + 9 of 16.
- L = 3: one step for the macro read, one for the capture, one for the lane's
  hold register ahead of the serializer load. The second read leads by 6, so
  that it falls on phase (D + g + 2) mod 8, the step of lane g + 5's normal
  read, which is always in another macro.
- Tile latencies: input register 1, post-filter 2, branch metrics 2 (distance,
  then square and saturation), compare-select 1, survivors and best state 1,
  output register 1, so the decision of index i - 31 is in ``dec`` 8 steps after
  index i enters the lane register. The statistics need the input register,
  the errors and products, and the accumulate: 4 steps.
- Collection at C = W + 100 + 7g: the record is final after W + 99 and the
  accumulators are next loaded at W + 164, so every lane's slot 8g + 36 of 64
  falls in that window, with the last beat at W + 154 at the latest.
- Loads at R = W - 64 + 7g: lane g's slot 8g of 64 is the only one of its
  slots in the 64 steps before the window, and R + 6 <= W - 9.
- K = 914: word 31 of super-block s is written at T_s + 585 = 64s + 969 + g
  and read at 64s + K + (s mod 2) + 62, so K >= 908 + g - (s mod 2), which
  lanes 6 and 7 make 914.

Macro access check
~~~~~~~~~~~~~~~~~~

A figure such as "read at step R" gives the step in which the macro's port
registers take the request, so the macro samples it at the following clock
edge. The RTL may register all requests of one macro a fixed number of steps
earlier, which keeps every spacing below. The symbol buffers do so by one
step, to leave room for the capture and the lane's hold register under stalls.

The schedule above gives each macro at most one datapath access a step. The
model checks this for all twelve macros over two full rotations (3,072 steps,
48 super-blocks) after start-up, and every macro wrapper in the RTL asserts
at most one access a cycle. The solver, the table initialization and the
register port use only cycles that the datapath leaves free on the macro
concerned (stall cycles included), with the priority datapath, table
initialization, solver, register port.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge interface on
``reg_clk``, 200 MHz and asynchronous to ``clk``. Register ``A_INIT`` lives in
the ``reg_clk`` domain and is cleared only by ``reg_rst_n``. Every other
register and every memory behind the port is in the core, which the port
reaches by a four-phase handshake with two-flop synchronizers in both
directions; address, write flag and data are held while the request is up,
and the read data while the acknowledge is up.

After a core reset the core asks the ``reg_clk`` domain for a copy of
``A_INIT`` by the same kind of handshake: the register domain freezes a copy
while the request is up, and the core takes it once it sees the acknowledge.
So a write of ``A_INIT`` applies at the next core reset and never in
mid-traffic. The table initialization follows the copy. If the register domain
is in reset, the core waits for it.

Clocks, resets and modes
------------------------

========== =========== ====================== ========
clock      port        func                   shift
========== =========== ====================== ========
core       ``clk``     1.25 ns                10 ns
register   ``reg_clk`` 5.0 ns, asynchronous   10 ns
========== =========== ====================== ========

Resets
~~~~~~

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Both
assertion and release pass a two-flop synchronizer in their own domain, so no
flop sees an asynchronous edge and every flop can be a scan flop (the kit's
scan flops have no asynchronous reset). The synchronized reset first clears
the handshake outputs (``sym_ready``, ``dec_valid``, ``reg_ack``), which come
from flops, and reaches the rest of the domain one cycle later. So a transfer
can complete only in the cycles before the outputs drop, into logic that is not
in reset yet. An input word taken then is discarded by the reset. Output words
taken before ``dec_valid`` falls are valid words of the old stream, in order.
In ``test_mode`` the synchronizers are bypassed.

A core reset alone:

- clears the step control, both FIFOs, every schedule counter, the pipelines'
  control state, the statistics store's control state and the solver. A core
  reset leaves the autocorrelation memories as they are: until the new stream
  writes a record, its address reads the old content (undefined after
  power-up);
- returns ``sym_ready`` and ``dec_valid`` low within 3 cycles of ``rst_n``
  falling (two synchronizer stages and the output flop);
- after release, copies ``A_INIT``, initializes the tables and then raises
  ``sym_ready``; the next input word is word 0 of a new stream, and symbols
  before it are zeros again;
- abandons every decision still inside; a register access in progress is
  served after the reset.

A register-port reset alone:

- clears ``A_INIT`` to zero and the port's state, and drops ``reg_ack``
  within 3 ``reg_clk`` cycles;
- leaves the core running. A core-side access in progress ends inside the
  core as ``doc/interface.rst`` (Colliding requests) gives, and the port starts
  no new request until the core's acknowledge has fallen.

Minimum lengths:

- ``rst_n`` low for at least 8 ``clk`` cycles: two synchronizer stages, the
  output flop, the core reset register, the band and tile reset registers, and
  one gated edge, with a cycle of margin.
- ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles: two synchronizer
  stages, the output flop and one edge of the port's logic.

Modes
~~~~~

- ``func``: ``scan_en`` = 0, ``test_mode`` = 0.
- ``shift``: ``scan_en`` = 1, ``test_mode`` = 1, both clocks from the tester
  at 100 MHz in phase, timed as one clock.

``test_mode`` bypasses the reset synchronizers and opens every clock gate's
test enable. Both reach the tiles buffered, never registered, so a capture
cycle reaches every flop. In func the crossings carry ``set_max_delay`` and
``set_false_path -hold``; in shift there are no crossing exceptions, and a
lockup latch sits at each clock change in a chain.

Sizing
------

ENGINES (engine pairs per tile) sets the throughput to 4 x ENGINES symbols a
step and the link widths. It is 2: 112-bit input, 32-bit output, 36 instances
on the chip. ENGINES = 1 keeps the schedule with four lanes of two tiles;
ENGINES = 3 needs 1.5 symbol-buffer writes a step, which the single-port
rotation cannot take. The trial synthesis gave 13,128, 26,021 and 39,011
cells a tile at ENGINES 1, 2 and 3, so 2 stays.

The requirements estimate about 24,000 cells a tile and 12,000 for the top's
own logic. The tile came to 26,021 synthesized cells, close to its estimate.
The top's own logic came to 22,637 standard cells, flat, nearly twice its
estimate. The sign-off's size bars (48,000 a tile, 24,000 for the top) are
ceilings of twice each estimate and both levels pass them. We keep the
measured counts beside the estimates and neither pad nor cut function to move
a count.

The table shows where the top's cells are. It comes from a second synthesis
of the top with every unit under ``mlse_top`` and ``mlse_south`` kept as
hierarchy (``make cell-breakdown``). Kept borders cost 2,633 cells (11.6%)
over the flat netlist but only 29.9 um2, because a flop whose value leaves a
kept unit needs an inverter there. The flops of the flat netlist, counted by
unit from their names, agree with every row.

===================  ======  =====  ==========  ==================================================
unit                 cells   flops  area (um2)  what makes it large
===================  ======  =====  ==========  ==================================================
``u_input``           1,403    570       273.8  four 112-bit FIFO words behind the link capture
``u_symbuf``          3,386    930       505.7  six 112-bit read captures and two word selects
``g_lane`` (8)        6,827  2,040       984.2  per lane a 112-bit hold, a 98-bit serializer and
                                                two 14-bit symbol registers
``g_second`` (2)      1,296    420       194.1  per parity a 112-bit hold and a 98-bit serializer
``g_collect`` (8)     2,121    632       290.3  per lane a 64-bit pack register and write data
``u_reorder``           858    227       123.2  two 64-bit read captures and the word merge
``u_output``          1,722    429       252.4  twelve 32-bit FIFO words and their read select
``u_table_ctrl``      1,573    517       235.9  two 252-bit captures of the table words
``u_solver``          1,854    338       254.4  32-bit sums, four 32-bit adders and the divider
``u_const_gen``       1,047    392       158.5  twenty-four registered 12-bit constants
``u_cst_bus``           708    152       101.1  two 64-bit bus registers and the beat select
``u_access``            562     40        76.9  read selection from the table words and record
``u_stats_capture``     516    128        74.8  four 32-bit beat registers and the lane select
``u_stats_ctrl``        440    143        65.7  the 128-bit record capture
``u_reg_port``          328    103        48.9  ``A_INIT``, its copy and the read data
``u_sched``             196     25        23.6  step counter and event decode
other south units       111     16        13.0  table initialization, synchronizer, clock gate
step, boot, resets      322     72        41.3  step decision, boot counters, reset fan-out
total, kept          25,270  7,174     3,717.9
total, flat          22,637  7,174     3,688.0
===================  ======  =====  ==========  ==================================================

Half the cells lie in the west band, where the lanes and the two second-read
serializers hold 2,460 flops of symbol words and the symbol-buffer unit
registers all six macro outputs. The schedule needs this storage under
stalls. In the south band the capture of the table words, the constant
registers and the solver's sums dominate. Most of the 7,174 flops load under
an enable, which costs a multiplexer each, and every kit flop has only an
inverted output. The block is about 231,000 synthesized cells.

Floorplan
---------

- Top: a rectangle twice as wide as tall. West band: input flops at the west
  edge, the six symbol buffers, the writer and the lane serializers facing the
  tiles. Centre: the tiles in two rows of four, all in R0, plain channels of at
  most 12 um. East band: decision collectors, the two reorder buffers and the
  output FIFO at the east edge. South band: register port and its
  synchronizers, solver, the two target tables, the two autocorrelation
  memories, constants bus drivers, clock and test pins.
- Tile pins by interface: symbol streams and constants on the west edge,
  decisions and records on the east edge, clock, reset, step and test on the
  south edge. Tiles route on M1 to M5 and show their power pins on M5. The
  top routes its signals on M2 to M7 in the bands and channels only. Over
  each tile a routing obstruction keeps M6 and M7 to the power straps, so no
  top net, the clock tree included, runs over a tile. M8 and M9 carry the
  power mesh.
- The SRAM pins all lie on one edge (M4); that edge faces the logic that uses
  them, with room for hold buffers.

Sizes
~~~~~

The tile synthesizes to 26,021 cells (3,900 um2), and 4,305 um2 once every
flop is a scan flop. At 58% utilization that needs 7,423 um2 of core, a square
of 86.2 um, so with a 1.08 um margin the tile is 88.07 x 88.56 um (320 rows
of 0.27 um).

The top's height is set by the centre column: a south band of 79.2 um (5.4 um
margin, the 46.8 um target tables, 27 um of logic above them), the tile array
of 2 x 88.56 + 10.8 = 187.9 um and a 5.4 um margin, 272.5 um of core. Twice
as wide, with 2.16 um margins, gives a die of 553.72 x 277.02 um (0.153 mm2).
The width this leaves is more than the bands need side by side: west band
98.2 um (10.8 um input flops, two columns of 16.72 um symbol buffers with
21.6 um of logic between, 32.4 um of writer and serializers), tile array
4 x 88.07 + 3 x 10.8 = 384.7 um, east band 49.1 um; the remaining 17 um is
spread into the east band. The west band's height, three 84 um symbol
buffers with 4.32 um gaps (260.6 um), fits under the core height.

The south band needs its full depth only under ``u_tile4`` and ``u_tile5``,
where the target tables, the record memories and the solver sit. Below
``u_tile5`` to ``u_tile7`` it holds almost nothing: on the routed top,
15,601 um2 (10.2% of the die) there carries no cell, macro or keep-out
(``make empty-area``, bins of 5.4 um). The die's height is set by the west
band's three stacked symbol buffers (260.6 um) and by the centre column, and
the width by the bands side by side, so this area is left over. A derivative
could take it back by moving the south band's logic under ``u_tile4`` and
``u_tile5`` and making the tile array's lower row the die's south edge east
of them, which would need the symbol buffers in two columns of two.

Placement and the later stages add cells to the top's netlist. The table
counts them by class on the routed top (``make cell-growth``), for the release
1.0 layout and for release 1.1. The repair buffers that timing-driven
placement puts on long and heavily loaded nets are the largest class, then
hold buffers on scan paths and behind the symbol inputs. An area recovery
should start with the first.

==========================================  ===============  ===============
class                                       1.0 cells (um2)  1.1 cells (um2)
==========================================  ===============  ===============
placement repair (``rebuffer``)             4,556 (380.2)    5,616 (465.5)
placement repair (``load_slew``,            211 (17.5)       827 (76.5)
``max_length``)
setup repair from the clock tree on         1,485 (118.4)    1,381 (90.7)
hold, scan paths (SI pins)                  1,600 (137.2)    1,631 (138.3)
hold, flop D pins behind input ports        810 (66.0)       731 (60.0)
hold, register port paths                   183 (14.9)       253 (19.7)
hold, other flop D pins                     84 (6.8)         413 (33.0)
hold, memory inputs and resets              10 (0.8)         38 (2.9)
clock tree, delay chain, memory branches    501 (115.0)      461 (98.1)
input port buffers                          153 (11.4)       153 (14.2)
tie cells, lockup latch                     104 (4.7)        104 (4.7)
rebuilt logic, net                          -4 (1.8)         -29 (-1.3)
together                                    9,693 (874.5)    11,579 (1,002.3)
==========================================  ===============  ===============

The areas leave out the 523 um2 that the scan flops add in place of the
synthesized flops, and the sizing of synthesized cells (14 to 16 um2), which
add no cells. Release 1.1 routes no signal over the tiles, and placement then
repairs more of the nets that cross from the south band to the upper row.

Clocking
--------

One core tree from the south-centre pin. The tiles' clock pins are tapped
ahead of the top's registers by the tile's own insertion delay, taken from its
timing view, so that tile and top registers are balanced. The SRAM clock pins
are on their own early branch, ahead of the registers that drive their inputs
by enough to cover the macros' input hold at the fast corner.

Every clock net of the top, leaf nets included, carries a routing rule of four
times the LEF's spacing on M4 to M7 (``clock_spaced``). On these layers the
pitch is twice the width, so a spacing of s keeps the nearest neighbour on the
grid ceil((s + w) / p) p - w away: twice and three times the LEF's spacing
both leave one free track on each side, four times leaves two. The nets into a
clock gate's clock pin keep the tree builder's own rule of twice the spacing,
because with ``clock_spaced`` the router left a loop on M1 at the gate's pin.
The tile's nets above the leaf level carry the same rule on M4 and M5, and its
leaf nets keep the default rule. The rule keeps the default width. The LEF's
next legal width on M4 and M5, 0.12 um, would take five tracks. The sign-off
DRC holds ruled nets to the LEF's spacing only, so ``make ndr-spacing``
measures the rule's spacing on the routed wires.

Register clock in shift
~~~~~~~~~~~~~~~~~~~~~~~

In shift both clock pins carry the tester's clock, and the paths between the
register port and the core have hold checks. ``reg_clk``'s own tree is six
buffers and reaches its registers in about 60 ps at SS, against about 450 ps
for the core tree. The flow therefore delays ``reg_clk`` at its root by a
chain of ``BUFx4`` cells to the core tree's mean arrival. We keep the chain
because the alternative, hold buffers on the 77 crossing paths that miss in
shift by up to 208 ps, about ten buffers each, would also delay those paths in
func. The paths from ``clk`` to ``reg_clk`` keep a
70 ps hold margin in the flow, since routing speeds the core tree by about
60 ps at SS and leaves the chain as it is.

Cost and effect, on the routed top of the release 1.1 run (``make shift-chain``,
flow extraction, power at TT on the bench run ``workload``):

================================================= ============== ==============================
figure                                            with chain     without
================================================= ============== ==============================
delay buffers                                     18             0
chain delay at SS / FF (ps, late)                 469.7 / 272.4  0
``reg_clk`` insertion at SS / FF (ps, late mean)  531.2 / 309.2  61.4 / 36.7
chain power at TT                                 8.9 uW         0
chain area                                        1.84 um2       0
func hold of the ``reg_*`` inputs at SS / FF (ps) +53.5 / +12.9  +104.8 / +41.9
func setup and hold of the rest                   unchanged      unchanged
shift hold, ``reg_clk`` to ``clk``, SS / FF (ps)  +207.6 / +75.3 -210.9 / -168.2 (77 endpoints)
shift hold, ``clk`` to ``reg_clk``, SS / FF (ps)  +86.5 / +42.0  +556.2 / +314.5
================================================= ============== ==============================

The chain costs under 0.06% of the power of the top's own cells (16.4 mW)
and moves the register port's func timing only at its inputs, whose hold
budget counts from the later arrival. The port's input and output budgets
already count from the registers' mean arrival, so the chip sees no change.

Crosstalk
---------

Sign-off times by tables alone, with each coupling capacitance counted once as
ground capacitance. We hold the routed layouts to a limit of our own, checked
by ``make crosstalk`` on the flow's extraction of both levels.

- Setup at SS and hold at FF, in func and in shift, stay non-negative at the
  tile, at the top and flat with all eight tiles, when switching neighbours
  are counted. Two models are judged. The router's crosstalk terms slow late
  edges and speed early ones by each net's share of wire and by the
  neighbours whose timing windows meet it (``tools/README.rst``). The classic
  bound counts every coupling capacitance twice on late edges and not at all
  on early ones, with no timing windows, on data and clock paths alike, and
  credits the common part of a check's two clock paths.
- The router's terms never move a clock edge, so the clock nets get a bound
  of their own. The constraints give every hold check 8 ps of clock
  uncertainty for what the tables do not see. With the couplings of the clock
  nets alone doubled on late edges and dropped on early ones, a hold check
  loses the later capturing edge and the earlier launching edge beyond their
  common path at once. We allow crosstalk half of the uncertainty: no hold
  check may lose more than 4 ps (``CLOCK_SHIFT_MAX``).
- Neither model computes glitches on quiet nets, and the kit's Liberty gives
  no noise immunity to hold them against. ``make crosstalk`` lists the
  charge-sharing figure of the nets into D, SI and SE pins, clock-gate enables
  and memory pins (coupling over total capacitance, the fraction of the supply
  that a victim whose driver did not hold it could reach), and nothing judges
  it.

The top keeps its nets off the tiles (Floorplan) and spaces its clock nets
(Clocking), and the repairs of both levels time with the router's terms, so
the layout meets the first limit, by 3.8 ps at the least (hold at the top
under the classic bound). The tile meets the clock bound (2.64 ps). The top
misses it by up to 17.8 ps and the flat design by 16.0 ps, on checks whose
launching and capturing registers part near the root of the tree, or start at
a port whose clock is ideal, and whose slack covers the loss. It is listed in
``signoff/pending`` with its figure, and ``runs/crosstalk.rst`` gives the loss
by class of check and what each class needs.

Release 1.2: target freeze
--------------------------

The line card's controller must be able to hold the adapted target while the
upstream equalizer retrains or the line is lost, and let adaptation go on
afterwards. Release 1.1's outline, pins and placement are fixed by the chip's
floorplan, so the change is made as a functional ECO on the routed 1.1 top.
The tiles are not touched. Register ``CONTROL`` and the outcome of each
collision are in ``doc/interface.rst``.

Function
~~~~~~~~

``FREEZE`` (``CONTROL`` bit 0) lives in the core domain and is cleared by a
core reset. A write reaches it through the core-side access path: the
register domain takes bit 0 of the write data with the address at the start of
the core access and holds it while the request is up, and the core writes
``FREEZE`` in the cycle that raises its acknowledge. The written bit is
qualified by the request's synchronizer, as the address is, so the ECO adds
no synchronizer.

The solver runs as before. In the cycle in which it hands period P's target
to the constant generator, ``FREEZE`` decides whether the generator loads it.
While the generator keeps its target, the solver's table writes of set
(P+1) mod 2 repeat it, so generation P+3 has the target of generation P+2.
Three registers show the result: ``TARGET`` the target that the solver last
computed, now from storage of its own; ``WRITTEN`` the target of the last
generation written into the tables; and ``STATUS`` bit 1 (``HELD``) whether the
last period solved was held.

Point of decision
~~~~~~~~~~~~~~~~~

The solver starts in the cycle after step 512P + 1443, when the last record of
period P is written (Records and statistics store). Without stalls every cycle
is a step:

- it reads the 64 records in the steps from 512P + 1445, and the record
  writes of period P+1 at steps 512P + 1451 + 8k take nine of those cycles, so
  the last read is granted at step 512P + 1517;
- the read, the capture, the ready flag and the sum take four cycles more, so
  the sums are complete in step 512P + 1522;
- the divider takes 15 cycles for each component, and the target is handed
  over in the cycle of step 512P + 1552.

The hand-over thus comes 109 cycles after step 512P + 1443, as the bench
measures in every period. A stall cycle holds no record write, so stalls only
bring the hand-over to an earlier step. The write of ``FREEZE`` and the rise of
``reg_ack`` are at most 16 ``clk`` cycles apart: two synchronizer stages, one
``reg_clk`` edge lost to metastability and the acknowledge flop, four
``reg_clk`` cycles of 5 ns. At most one step falls in each cycle, so a write
whose ``reg_ack`` rises after step 512P + 1552 + 16 = 512P + 1568 wrote
``FREEZE`` after the hand-over. A write whose ``reg_ack`` rose by step
512P + 1443 wrote it before the solver started. The window for period P is
therefore steps 512P + 1444 to 512P + 1568, in which either outcome is
allowed. The figures hold for the
specified clocks (800 MHz and 200 MHz); a slower ``reg_clk`` widens the window
by 4 steps for each 1.25 ns added to its period.

Generations 0 to 2 take the ``A_INIT`` copy whatever ``FREEZE`` is, since only
a reset's copy and the solver's result load the generator. The table writes of
period P-1 end by step 512P + 1344, before period P's hand-over, and those of
period P begin after step 512P + 1784, after it, so the writes of one period
always carry one target.

Implementation as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The files named in this section and the next stand in the tree at release
1.2.1 (3add435). Release 1.3 carries the change in the RTL, and the ECO's
stages, patches and configuration have left the tree.

``rtl/``, the constraints and the flow stay as in release 1.1, and make still
rebuilds the 1.1 databases from them. The RTL change is the patch
``eco/freeze_1_rtl.patch`` and the bench and model change
``eco/freeze_2_bench.patch``; ``flow/eco_tree.py`` applies both to a copy of the
sources in ``build/eco/tree``. The ECO itself is a set of stages on the
routed 1.1 top (``mk/eco.mk``), each with a database of its own and redone
only when its inputs' content changes:

#. The patched RTL is synthesized as the 1.1 top was. Its netlist is what
   equivalence and the RTL check of the ECO's sign-off prove the edited
   layout against, and it names the new registers.
#. The logic that the ECO adds is written once more against the 1.1
   layout's registers (``flow/eco_freeze_logic.sv``): its inputs are the
   outputs of the layout's scan flops, the input buffers of the register
   port and the present D nets of the registers whose function changes,
   and its outputs drive those D pins. It holds the 51 new registers, the
   hand-over's decode, a copy of the divider's rounding for the computed
   ``A_i``, the gate on the constant generator's load and the new read
   data. Nothing that the 1.1 logic computes is removed, so no cell dies.
   It is synthesized alone with the 1.1 top's libraries and barred cells.
#. ``flow/eco_freeze.py`` joins it to the layout's netlist and writes the
   edit script: new cells and nets, the D pins of the 24 target registers of
   the constant generator and of 24 bits of the port's read data moved to
   the new logic, new flops as scan flops (``SDFHx1``) under the names of the
   patched RTL's netlist. Each new cell gets a first place at the mean of the
   cells that it shares a net with. A new flop takes the clock leaf and the
   scan enable of the nearest layout flop of its clock whose leaf has room
   (no leaf above the most sinks that one already has). The 50 core flops go
   into the top chain with the clk flop nearest to them, as one run ordered
   by place, and the ``reg_clk`` flop into chain 15's ``reg_clk`` tail behind
   its lockup latch. The script writes the ECO's chain list, the 1.1 stitch
   report with those chains' counts raised.
#. ``flow/eco_place.tcl`` locks every cell of the layout, applies the edits
   and legalizes the new cells into free sites; the wires of every net whose
   pins changed are removed and the nets routed globally again.
#. ``flow/eco_route.tcl`` routes those nets in detail, extracts, and repairs
   the touched paths on the extracted wires: only new nets and nets whose
   pins changed may be buffered, and only new cells and the drivers of those
   nets sized. Rounds of repair, placement of the new cells, routing and
   extraction go on until setup and hold are met.
#. The 1.1 top's own finishing stage fills, extracts and writes the views,
   and its stream merges the 1.1 tile's GDS.

The ECO's sign-off configuration, ``signoff/mlse_top_freeze.toml``, has a
name of its own, includes the same locked limits and keeps in ``[frozen]``
the 1.1 top's ports, pins, pin order, outline, placement and clock tree, with
the new flops as the tree's only new sinks. The logic, the netlist and the
base layers change by the ECO's nature, as the configuration says for each.
Its record rows in ``runs/signoff.csv`` are its own. The record holds one
design's figures from run to run and keeps its exceptions from growing
unseen, so it cannot compare two designs: with the 1.1 top's rows copied, the
FREEZE register's new endpoint under the crossing exceptions left the ECO top
open for good. The comparison with release 1.1 is the ECO's own check
(``flow/eco_compare.py`` in ``make eco-checks``). It reads every main figure
of the ECO top's sign-off report against the 1.1 top's recorded rows, and
each must lie within the record's tolerance or be named in
``eco/freeze_differences.csv`` with its change and cause, and then match that
change. The ECO top's rows were recorded from its own run once this compare
passed (release 1.2.1). The tile's and the 1.1 top's rows are never recorded
over, and ``make eco-checks`` compares them with release 1.1's file.

ECO targets
~~~~~~~~~~~

The ECO's size was estimated from its logic before the first run: 369 cells,
51 of them registers, and the nets of their pins, 583 of which the layout
already has. Repair and the router's neighbours come on top of that.
``runs/eco-freeze.rst`` gives how each was measured.

================================ ========================== ==========================
target                           limit                      release 1.2
================================ ========================== ==========================
cells added                      at most 400                378 (369 and 9 repair
                                                            buffers)
cells removed, cells moved       0                          0, 0
nets rerouted                    at most 1,000              739
1.1 figures                      within the record's        10 within, 5 designed
                                 tolerance, or a designed   differences as named
                                 difference as named
tile files across the ECO stage  unchanged                  63 of 63 unchanged
tile text views                  equal to the 1.1 hand-off  12 of 12 equal
                                 manifest
tile GDS                         no XOR difference from     none on 32 layers
                                 1.1's
================================ ========================== ==========================

Release 1.3: recovery with the freeze in the RTL
------------------------------------------------

Release 1.3 carries the target freeze in ``rtl/``, ``tb/``, ``model/`` and
``tests/``, the two patches of release 1.2.1 applied. ``make rollin-check``
builds release 1.2.1's patched copy from 3add435 as that release built it and
compares the sources with it file by file. The testbench is that of release
1.2.1, and bench items that the release leaves open go to ``tb/pending``.
Both levels keep their names, limits, outline, pins, macro places and
channels.

Baseline
~~~~~~~~

The rolled-in RTL was first built with release 1.1's flow and settings and
signed off (``runs/baseline.rst``). Its main figures lie within the record's
tolerance of release 1.2.1's rows, read from the record file at 3add435, or
are named with their cause, and they are kept in ``runs/baseline/record.csv``.
Every recovery step is compared with them (``make step-compare``), so that a
change is credited to the step that made it.

Scan stitching
~~~~~~~~~~~~~~

Hold buffers on scan paths sit on hops between flops whose clock paths part
high in the tree. The stitch stage therefore builds a trial tree with the
tree stage's own script on a first stitch in clusters of the median leaf,
and stitches again along the trial tree's branches, band by band at the top,
so a chain crosses between bands only where its run in one band ends. A tile
chain is entered at the earliest-clocked flop of its end leaf, since its
port's minimum input delay counts from the tree's mean arrival. The stitched
design exists before the clock tree stage, so CI's scan checks still judge
the placed design, and ``make scan-leaf-share`` measures the share of scan
hops within one leaf on the routed levels (floors 96% in the tile and 84% at
the top, in the settings).

Planned long nets
~~~~~~~~~~~~~~~~~

The top's long nets are built as buffer trees at fixed sites in the
channels between the tiles, ahead of placement repair
(``flow/planned_trees.tcl``, ``runs/planned-trees.rst``). The constants'
root in the south band drives two inner feet (BUFx12f), each of which
drives its column and the outer foot on its side; every tile's ``acc_data``
takes a buffer in its east corridor; the scan enable gets a BUFx16f for each
slice of at most 128 placed loads in squares of 40 um. Timing-driven
placement keeps no buffers of its own. A first version failed the slew limit
at the far end of unsplit trunks. The second moved the top's clock tree so
that the symbol inputs' registers kept neither hold under the classic
crosstalk bound nor setup with the router's terms at any input margin
tried, because power recovery downsized the hold buffers behind the inputs
to its 10 ps floor. With recovery keeping the buffers between an input port
and its register, a 25 ps input margin at global route holds both, and the
third version meets the aim (3,190 buffers).

Power recovery
~~~~~~~~~~~~~~

Only data-path cells change. Clock buffers and inverters, clock gates, the
delay chain, lockup latches, synchronizer flops, port registers, planned
repeaters and, at the top, the buffers between an input port and its
register keep their masters, because each sets a balance or a margin that a
setup guard does not see. A cell takes its next smaller drive only while the
worst path through it keeps the guard and hold through it and its drivers
stays positive, and nets it drives keep their slew, capacitance and fanout
limits. Crosstalk is judged again after recovery by ``make crosstalk``.

The guard comes from the baseline's own correlation (``make
recovery-guard``). Over every endpoint whose sign-off slack lies within
200 ps of the 25 ps floor, the flow's routed slack with its own extraction
exceeds sign-off's by at most 15.8 ps (the top's ``rst_n`` into its reset
logic; -2.0 ps in the tile). On boundary paths the top's slack exceeds the
flat slack by at most 3.4 ps, because flat timing puts OCV on the tile's whole
tree. The guard is 25 + 15.8 + 3.4 = 44.2 ps, and we use 45 ps at both
levels.

Clock nets
~~~~~~~~~~

The clock nets' loss of a hold check to coupling is treated on the clock
nets (Clocking): the spaced rule on every top clock net but those into a
clock gate and on the tile's nets above the leaf level. The bound stays 4 ps
for every class of check.

Targets
~~~~~~~

The setup floor is +25 ps at SS at tile, top and flat and in the loop report
of all eight placements, 2% of the period, which is the record's tolerance.
Hold at FF stays positive in func and shift, and SLVT at most 25% a level.

==============================================  ==============  ============================
target                                          limit           release 1.3 (``runs/release-1.3.rst``)
==============================================  ==============  ============================
hold buffers on scan paths, top                 at most 400     114
hold buffers on scan paths, tile                at most 11      10
planned-tree and placement-repair buffers, top  at most 3,221   3,190 (878 and 2,312)
power less the SRAMs' estimate at TT            at most 107.2   112.14 mW (missed)
                                                mW
clock nets' loss of a hold check                at most 4 ps    tile 2.81 ps; top 23.04 ps,
                                                                flat 21.57 ps (missed at top
                                                                and flat)
==============================================  ==============  ============================

Release 1.4: the 900 MHz grade
------------------------------

The 900 MHz grade carries the 230.4 GBd line with 32 instances instead of 36,
from the same RTL, in the 800 MHz grade's outline, pins, tile array and
channels. Its levels are ``mlse_tile_900`` and ``mlse_top_900``, built by
``make GRADE=900`` in ``build/grade900`` from ``constraints/*_900.sdc`` (clk
at 1.111 ns, reg_clk at 5.0 ns, every other constraint the 800 MHz grade's)
and the settings overlays ``flow/*_900_settings.tcl``. Both grades' tiles
keep release 1.3's core (1591 sites by 320 rows), which leaves the tile 127
um2 of cell area over release 1.3's 4,475.4 um2.

The grade's power target is the 800 MHz grade's power scaled by frequency:
at most 197.7 mW for ``mlse_top_900`` at TT on ``workload``. Synthesis maps
to RVT and LVT, and SLVT comes only from the layout's repairs, at most 15% of
a level's cells by plan. Register groups that hold during ``workload`` sit
behind clock gates of their own (``runs/register-power.rst``), which pays for
the speed in both grades.

Budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~

Every slack that release 1.3 keeps falls by 139 ps at 1.111 ns, the
project's crosstalk limits included, so the table carries the crosstalk rows
beside plain sign-off. Release 1.3's column is its release run (``make
crosstalk`` and sign-off at 6cd34e6). The trial column is the first 900 MHz
layout, before the clock gates and the symbol-input flow
(``runs/grade900-trial.rst``). Slacks are at SS for setup and FF for hold, in
ps.

==============================================  ==============  ==============  ==============
path                                            release 1.3     less 139 ps     900 MHz trial
==============================================  ==============  ==============  ==============
symbol inputs, window                           410             271             271
tile setup, plain / router's terms / classic    +76.0 / +41.7   -63 / -97       +74.2 / +31.2
                                                / +69.3         / -70           / +73.1
top setup, plain / router's terms / classic     +69.1 / +27.2   -70 / -112      -27.9 / -71.9
                                                / +32.0         / -107          / -62.2
flat setup, plain / router's terms / classic    +76.0 / +36.0   -63 / -103      -30.2 / -74.1
                                                / +46.9         / -92           / -64.0
tile hold, plain / router's terms / classic     +12.7 / +11.6   (no change)     +11.0 / +9.2
                                                / +10.1                         / +9.7
top hold, plain / router's terms / classic      +14.1 / +12.0   (no change)     +12.9 / +11.1
                                                / +10.6                         / +3.1
flat hold, plain / router's terms / classic     +12.7 / +12.0   (no change)     +12.5 / +11.1
                                                / +6.9                          / -3.1 (shift)
clock nets' loss, tile / top / flat (bound 4)   2.81 / 23.04    (no change)     1.58 / 24.92
                                                / 21.57                         / 21.86
symbol-input port, worst setup, plain           +62.6           -76             -27.9
decision link, ``dec_ready``, plain             +133.3          -6              +13.1 (global
                                                                                route)
decision link, router's terms                   +3.9            -135            not measured
add-compare-select loop, eight placements       +112.6          -26             +30.5 (tile,
                                                                                global route)
==============================================  ==============  ==============  ==============

The worst rows are the top's and flat setup with the router's terms and the
clock nets' loss, both on the symbol inputs, and they size the work at the
top. The tile and the loop keep their margin at 1.111 ns. The symbol inputs'
window is derived below, and the first full pass gives each row on the final
flow (``runs/grade900-pass.rst``).

Symbol-input window at 1.111 ns
-------------------------------

The 113 symbol inputs (``sym_valid``, ``sym_data[*]``) run from the west pins
through a port buffer and a chain of hold buffers into the capture registers
of ``u_input``. Their outside delay of 810 ps is launched at the registers'
mean clock arrival, so at 900 MHz the inside window is 1,111 - 810 - 30 =
271 ps at SS, against 410 ps at 800 MHz. Hold at FF sets the least delay of
the same chain, and every picosecond of pad that FF hold asks for costs about
2.5 ps at SS in an RVT buffer and about 2.1 ps in an SLVT one, while the
kit's single RC set makes a wire cost the same at both corners.

Two terms weigh more than the cells. The launch is a port with a reference
pin, so no common clock path is credited, and the derates (0.95 and 1.05)
act on the whole shared trunk: about 10% of the insertion, some 45 ps at SS
and 25 ps at FF. Under the classic bound the clock nets' couplings move both
clock edges at once, and that loss also lands in the window at both corners.

We measure the parts with ``make input-window`` (``flow/input_window.tcl``),
which splits each endpoint's worst path from the symbol inputs into its
launch and capture clocks, port buffer, hold buffers, input hold pad, wires
and library time, timed plain, with the router's terms and under the classic
bound. The table gives the worst path at SS and the FF hold figures from the
same runs.

=================================================  ==============  ==============  ===========  ===========
part (ps, SS setup unless noted)                   release 1.3     900 MHz, first  900 MHz,     900 MHz
                                                   (800 MHz)       run             final run    plan
=================================================  ==============  ==============  ===========  ===========
capture clock less launch, derates included        51.4            26.9            101.1        100
capture registers to the mean, late arrival        +3.0            +23.6           -28.7        -30
port and port buffer                               42.9            21.2            37.6         22
wires                                              1.0             1.9             1.6          2
hold buffers and input hold pad                    229.2 (6)       234.1 (9)       104.7 (3)    100
library setup time                                 16.4            14.9            17.3         17
router's crosstalk terms on the input path         41.8            44.0            34.8         20
clock nets' loss under the classic bound, SS       36.1            34.0            37.1         4
sum of parts, plain                                340.9           299.0           262.3        241
sum with the router's terms and clock-net loss     418.8           377.0           334.2        265
window                                             410             271             271          271
FF hold plain / classic bound                      +33.5 / +10.6   +49.5 / +24.5   0.0 / -21.5  > 0 / > 0
clock nets' loss under the classic bound, FF       22.9            25.0            21.5         4
=================================================  ==============  ==============  ===========  ===========

The release 1.3 column is the routed top of the release run
(a clean clone at 6cd34e6), the first run is ``make GRADE=900
top-backend`` before these changes, and the final run is the same command on
this flow. Counts of buffers on the worst path are in parentheses.

The plan follows from the hold side. With the capture registers 30 ps ahead
of the mean at SS (about 17 ps at FF), FF hold needs about 39 ps of chain
beyond the port buffer in plain timing, which is 100 ps at SS. The shared
trunk's derates and the lead give 100 ps, library time and port 39 ps, wires
2 ps, which leaves 30 ps of the window for crosstalk. We give the router's
terms 20 ps, and the clock nets the project's own bound of 4 ps at each
corner. Moving the capture registers later by 1 ps gains 0.9 ps of setup and
costs about 1.4 ps of pad at SS, so the lead is taken as large as sign-off's
clock check allows with room for routing: registers on port paths must lie
within 5% of the period (55.6 ps) of the mean at every corner.

The flow of the 900 MHz grade builds this path, and the 800 MHz grade keeps
its own flow, since every step below is switched on only by the grade's
settings (``flow/mlse_top_900_settings.tcl``).

- The 113 capture registers leave the tree builder's tree and take a branch
  of two levels (``flow/capture_branch.tcl``): one ``BUFx12f`` driver and six
  ``BUFx8`` leaves of 18 or 19 registers, placed at the registers, hung on the
  tree net that brings them ``symbol_capture_lead`` (35 ps) ahead of the
  registers' mean at SS.
- The branch's seven nets carry a rule of three times the LEF's spacing on M2
  to M7 (``symbol_clock_spaced``), and the input nets, port to D pin, carry
  twice the spacing on M2 to M7 (``symbol_input_spaced``).
- The input hold pad is 18 ps at global route, with SLVT ``BUFx2`` cells.
  Extraction took 16 to 18 ps of FF hold from these paths against the
  global route estimate.

The final run meets the window in plain timing, by 8.7 ps of setup with
hold at 0.0 ps at FF in a session of one corner. It does not meet the plan
under crosstalk: the router's terms still take 34.8 ps, because the spaced
input nets did not lower the wire term (16 to 19 ps on every path), and the
clock nets lose 37.1 ps at SS and 21.5 ps at FF, against 4 ps. Half of that
loss comes from the reference register's own path, which this branch does not
touch, and the rest from the trunk above the branch's tap, which keeps
``clock_spaced`` on M4 to M7 only. Both must be met before the window closes
under the project's crosstalk limit.

The columns of symbol buffers keep release 1.3's orientation at 900 MHz. The
write paths into the six macros have 413 to 545 ps of setup slack at SS and
their reads 628 to 843 ps on the final layout, and at global route the
groups ``sram_writes`` and ``sram_reads`` had +239.7 and +413.4 ps. The
paths that fail are the symbol inputs, which reach ``u_input`` and not the
macros, so no read or write path asks for a turn, and the memory orientation
item passes with every memory facing its logic.
