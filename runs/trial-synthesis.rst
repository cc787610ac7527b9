Trial synthesis of the tile
===========================

Run: ``make trial`` at commit d8c121e, synthesis at SS with LVT, RVT and SLVT
cells, registers kept, polarity kept (each kit flop has only QN, so most
registers gain an inverter).

========= ======== ========= ========== =======================
ENGINES   cells    registers area (um2) synthesis estimate
========= ======== ========= ========== =======================
1         13,128   2,861     1,978.8    1.25 ns met by 7 ps
2         26,021   5,552     3,899.9    1.25 ns met by 8 ps
3         39,011   8,227     5,811.4    1.25 ns met by 7 ps
========= ======== ========= ========== =======================

ENGINES = 2 is nearest to the planned 24,000 cells a tile (8% over), so the
plan stands. At 1 the lane schedule would need pairs of tiles, and 3 cannot be
fed by the single-port symbol buffers.

The top's own logic (tiles as blocks) synthesized to 22,595 cells at the same
commit, of which the south band (register port, solver, tables, statistics
store) is about 7,200 and the west and east bands about 16,000: the per-lane
serializers and hold registers, the per-macro read captures and the two FIFOs
are 5,300 registers, almost all of them storage that the schedule needs under
stalls. The plan's 12,000 was low. The counts are neither padded nor cut: the
whole block comes to about 231,000 synthesized cells against the planned
204,000.
