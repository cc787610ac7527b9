Tile back end
=============

Runs: ``make tile-backend`` (clock tree, routing, fill, GDS, routed views)
on the stitched tile, then ``signoff run signoff/mlse_tile.toml -j 4`` four
times, 4 threads throughout.

The clock tree is built with clock wires priced on M5 and its skew bounded to
25 ps. Setup is repaired at SS and hold at SS and FF in the same session, with
both corners' Liberty loaded. The constraints are read again once the tree is
built, so that the port budgets count from its mean arrival. Global routing
uses M2 to M5, with 20 to 25% of each layer held back, and timing is judged
there before detailed routing. The kit's technology LEF has no antenna rules,
so the antenna check stays empty. Every row is filled with decap and filler
cells of its own threshold, and the GDS is streamed by ``flow/stream.py``,
which merges the kit's cell GDS into the DEF's top cell.

Stages
------

================================= =============== =============== ==============
figure                            clock tree      global route    final
================================= =============== =============== ==============
setup WNS at SS (ps)              +77.0           +75.9           +88.4
setup TNS (ps)                    0               0               0
hold WNS at FF (ps)               +10.0           +10.3           +9.3
hold WNS at SS (ps)               \-              \-              +30.8
overflow                          \-              0               \-
router violations                 \-              \-              0
hold buffers added                468             18              \-
================================= =============== =============== ==============

The figures at the clock tree and global route are the flow's estimates; the
final ones are on extracted wires. The tree has 148 buffers (144 BUFx12f),
8 levels, and reaches the 5,552 registers in 194 to 198 ps by the tree
builder's estimate, 37 ps apart by the timer with derates. The routed tile
has 27,930 cells and 1,123 taps, 4,515 um2 of cells (61% of the core) and
113,054 um of wire. A whole back end takes under a minute: clock tree 9 s,
routing 10 s, fill and extraction 4 s, streaming 16 s, each view 3 to 4 s.

Sign-off
--------

The first run failed where the bench could not be built: the tile's bench runs
it inside the top, whose memories had no ``[[macro]]`` entry in the tile's
configuration. Five inputs also met logic without a buffer::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: cst_load_a, cst_load_b, start_a, start_b, step

The clock tree stage now buffers every data input first (167 buffers), and
the configuration names the four memories with their models. The second run
then asked for the memories in the design's macro list, which was added. The
third run failed only on the bench's mutants and on the gate-level runs, which
went into the pending rows. The fourth run ended OPEN on those two: 16 of 30
mutants caught (13 of 20 in control logic) with the bench's eleven runs, and
the gate-level run of the final netlist, which had been built half a minute
before the SRAM wrapper's assertion was fixed. A run of the gate-level check
alone then passed on both netlists.

================================ ======== ======== ======== ========
figure                           run 1    run 2    run 3    run 4
================================ ======== ======== ======== ========
setup WNS, func SS (ps)          +78.4    +97.6    +97.6    +97.6
hold WNS, func FF (ps)           +9.1     +8.7     +8.7     +8.7
hold WNS, func SS (ps)           \-       +30.2    +30.2    +30.2
clock latency (ps)               \-       173      173      173
clock skew / port skew (ps)      \-       14 / 11  14 / 11  14 / 11
power (mW)                       not run  12.04    12.04    12.04
static drop (% of VDD)           not run  0.30     0.30     0.30
DRC markers judged               0        0        0        0
run time (min)                   9        17       20       22
================================ ======== ======== ======== ========

The power and drop checks need the bench, so the first run could not judge
them. The drop is fed at the points where the top's M6 straps, 10.8 um apart,
cross the tile's M5 straps (128 points a net), and stays within the tile's
limit of 0.5%.

Left open: the mutant score, which is not a layout matter. Flat timing of
the tile inside the top was not run here.
