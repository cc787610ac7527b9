Top back end
============

Runs: ``make top-backend`` on the stitched top, with the routed tile's
abstract and its SS, TT and FF views, then ``signoff run
signoff/mlse_top.toml -j 4`` once, 4 threads throughout.

Clock tree
----------

The tree builder counts the tile's own clock tree (its ``max_clock_tree_path``,
about 170 ps at SS) at each tile clock pin, so the tiles are tapped about
190 ps ahead of the top's registers. The tile pins see the clock at 236 to
244 ps at SS and the top's registers at 428 ps on average, which puts the
tiles' registers within about 20 ps of the top's.

The twelve memory clock pins are taken off before the tree is built, since
the tree builder would put them on a macro tree of their own, and hung back
afterwards. Each gets a BUFx8 beside its pin, fed from the nearest tree net
that reaches it 80 ps ahead of the registers' mean; a second pass corrects
the choice by what the buffer and its wire take. The memories end up 53 to
95 ps ahead at SS, which covers their 50 ps input hold at FF: in a probe
before hold repair, no memory input was among the misses at FF.

The first quick sign-off runs (slack alone) found hold misses in shift::

    fail hold/shift/SS: -0.25076 ns (at least 0), u_south.u_reg_port.core_req$_DFFE_PP_/QN to u_south.u_core_sync.stage1_q[1]$_DFF_P_/D; 64 of 17252 endpoints miss

In shift both clock pins carry the tester's clock, so the paths between
``reg_clk`` and ``clk`` have hold checks, which func waives. The register
port's tree reached its 104 registers in 70 ps against 428 ps for the core.
Its root now carries a chain of 14 BUFx4 that brings it to 433 ps, and a
session with the shift constraints alone repairs the hold that is left (65
buffers). The reset inputs then still missed in shift, by 11 ps at SS from
``rst_n`` to the synchronizer, where the flow's estimate read about 40 ps
better than extraction. They are padded to 35 ps in that session, which keeps
them within their functional ``set_max_delay`` (a margin of 60 ps broke it
by 10 ps). The buffers of the shift session are kept from later repair,
which times func alone and removed them once.

Stages
------

================================= =============== =============== ==============
figure                            clock tree      global route    final
================================= =============== =============== ==============
setup WNS at SS (ps)              +87.9           +30.0           +32.7
clk setup WNS at SS (ps)          \-              +42.7           +44.9
hold WNS at FF (ps)               +10.0           +10.0           +11.0
overflow                          \-              0               \-
router violations                 \-              \-              0
hold buffers added                1,417 and 70    857             \-
================================= =============== =============== ==============

The worst setup path at global route and after is ``rst_n`` into its
synchronizer under the functional ``set_max_delay``, through the padding.
The tree has 551 buffers for ``clk`` and 8 for ``reg_clk``, plus the 14
delay buffers and the 12 memory buffers. The routed top has 31,914 cells and
16,764 taps, and 512,946 um of wire on M2 to M7. Global routing starts with
41,007 tracks of overflow over the tiles and ends at none. One back end takes
about 3 minutes: clock tree 28 s, shift hold 15 s, routing 25 s, fill and
extraction 15 s, streaming 55 s.

The router's repair at global route first added 7,892 buffers against
crosstalk on nets over the tiles, which no limit asks for. That cure is now
switched off for both levels (``tools/pnr_hooks.tcl``), and the clock tree
stage's repair removes 5,590 of the placement's buffers where it adds 2,369.

Sign-off
--------

The first whole run was stopped once its layout and timing checks had
reported, to take in two cheap fixes. Eight bits of ``reg_wdata`` are unread
by design, since ``A_INIT`` holds bits 11..0 and 27..16, and are now listed
under ``[[allow]]``. The static drop read 11.0% on VDD (77.2 mV at
``u_south.u_acc_lag0.u_macro``) with the first assumed bumps, which sat
between the M8 straps, so that each bump's current ran up to 20 um along a
thin M9 strap first. The bumps now sit over the crossings of their rail's M9
and M8 straps, in a checkerboard about 43 um apart, which brought the drop to
4.5%.

================================ ============= =============
figure                           run 1         run 2
================================ ============= =============
setup WNS, func SS (ps)          \-            +36.5
clk setup WNS, func SS (ps)      \-            +58.7
hold WNS, func FF (ps)           \-            +10.1
hold WNS, shift SS / FF (ps)     \-            +18.2 / +10.1
clock latency / skew (ps)        \-            405 / 66
port skew / clock slew (ps)      \-            19 / 29
power (mW)                       not run       175.5
static drop VDD / VSS (%)        11.0 / 10.1   4.51 / 4.35
unread inputs not allowed        8             0
DRC markers judged               not run       0
run time (min)                   17, stopped   41
================================ ============= =============

The worst setup path is ``rst_n`` into its synchronizer under the functional
``set_max_delay``, and the worst register path is the solver's running sum
(``u_south.u_solver.sum_r0``). DRC ran on 314 of the die's 1,568 windows, and
routing, LVS, clocks, electrical rules and the constraints checks passed.
The run's verdict is FAIL, and the tile's OPEN run leaves the level check
open.

Still open at the top:

- the static drop, 4.5% against 2.5%, worst at the tiles' centres and the
  south memories. The top's grid feeds each tile's 12 mW over M6 straps of
  0.288 um every 10.8 um and M7 straps of 0.544 um every 21.6 um; a denser M6
  and M7 over the tiles and the memories is needed in the floorplan.
- equivalence and the RTL check, on the 32 ``scan_in`` pins of the tiles that
  the scan stitch wires into the top's chains.
- 473 clock-domain crossings without a ``[[crossing]]`` entry. The schemes
  are now listed (synchronizer for the four handshake signals, reset for the
  two reset pins in func, qualified for the held address, write flag, read
  data and the A_INIT copy), and ``signoff run --only crossings`` at commit
  953f382 passes 7 of 7 items.

The second run's bench, coverage, mutant and gate-level checks failed on a
bench run ``heavy_noise`` that the configuration named for a while and the
bench did not have yet; the first run had passed bench, coverage and the
gate-level runs.
