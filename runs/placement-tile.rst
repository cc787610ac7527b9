Tile placement
==============

Run: ``make flow-tile`` at commit e3c3ab5 (synthesis, floorplan, scan swap,
global and detailed placement, timing at SS, timing views), 4 threads.

The core is sized for 58% utilization of the cells after the scan swap and is
square: die 88.07 x 88.56 um, core 7,423 um2 in 320 rows. Pins sit by
interface: symbol streams and constants on the west edge, decisions and
records on the east edge, clock, reset, step and test on the south edge. The
grid runs on M1 to M5 with its pins on M5.

=============================== =========================
figure                          value
=============================== =========================
synthesized cells / registers   26,021 / 5,552
placed cells (taps aside)       27,149, and 1,123 taps
utilization                     59.2% (target 58% +- 4)
scan flops                      5,552 of 5,552
setup WNS / TNS, ideal clock    +91.7 ps / 0
hold WNS / TNS, ideal clock     -6.7 ps / -1,024 ps
run time                        synthesis 3 s, placement 6 s
=============================== =========================

Worst setup paths (slack in ps)::

    g_pair[0].u_pair.u_postfilter.held_symbol[1] -> g_pair[0].u_pair.u_postfilter.term_i[10]   91.7
    g_pair[0].u_pair.u_postfilter.held_symbol[1] -> g_pair[0].u_pair.u_postfilter.term_i[11]   97.5
    g_pair[1].u_pair.u_postfilter.held_symbol[10] -> g_pair[1].u_pair.u_postfilter.term_q[11] 122.6
    g_pair[0].u_pair.u_engine_i.u_acs.metric[2] -> g_pair[0].u_pair.u_engine_i.u_survivor.best[0] 122.8

The post-filter's products lead, and the add-compare-select loop follows with
more than 120 ps in hand. The hold misses are register-to-register paths with
an ideal clock and 8 ps of uncertainty; the clock tree and hold repair come
with routing. No SLVT cell was needed.

Not yet run: clock tree, routing, extraction, and the sign-off command's
timing; the figures above are the placer's estimates.
