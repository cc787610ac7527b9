900 MHz top: symbol-input window and capture branch
===================================================

The first ``make GRADE=900 top-backend`` missed setup by 27.9 ps at SS on
``sym_data[*]`` into ``u_input.data_q[*]``, with TNS -994 ps at the finish and
-3,978 ps at global route. Its capture registers sat 23.6 ps after the
registers' mean (late arrivals at SS), and the chains carried seven hold
repair buffers and two input hold pads, 234 ps at SS. FF hold on the same
paths kept +49.5 ps plain and +24.5 ps under the classic bound, so most of the
pad was not needed. The window and its parts are derived in ``doc/plan.rst``
(Symbol-input window at 1.111 ns).

The fix moves the capture registers onto a branch of their own, ahead of the
mean, spaces the input nets and the branch's clock nets, and sizes the input
hold pad from the hold that is left. All of it is switched on by the 900 MHz
settings alone.

Runs
----

Every run is ``make GRADE=900 top-route`` or ``top-final`` in this worktree,
with ``FLOW_THREADS`` at 4, and the parts are from ``make GRADE=900
input-window`` on the finished layout. The first run's layout is the one
``build/grade900`` of the main build, read in place with ``INPUT_WINDOW_TOP``
and ``INPUT_WINDOW_TILE``.

- First run (no change). Setup -69.1 ps at global route, -27.9 ps at the
  finish.
- Run A. The trial tree of the stitch stage stopped: the capture branch took
  the mean over clock pins that it had just detached, which have no clock.
  Fixed in ``flow/capture_branch.tcl`` and run again.
- Run A2. Lead 35 ps, six leaves, ``symbol_clock_spaced`` and
  ``symbol_input_spaced``, input hold margin 12 ps with ``BUFx2`` RVT pads.
  Setup -16.0 ps at global route (TNS -384.9 ps), +13.3 ps plain at the
  finish, but FF hold -4.0 ps plain and -24.2 ps under the classic bound.
- Run B (final). Input hold margin 18 ps with SLVT ``BUFx2`` pads. Setup
  -23.8 ps at global route (TNS -348.6 ps), +8.7 ps at the finish (TNS 0),
  FF hold 0.0 ps plain in a session of one corner (+11.5 ps in the finish
  stage's session of two corners, whose reference register differs).

Global route reads setup with the router's terms, which the finish does not,
so the two columns differ by about the terms on the input nets.

Before and after
----------------

=============================================  ===============  ============  ============
figure                                         first run        run A2        run B
=============================================  ===============  ============  ============
setup at global route, worst / TNS (ps)        -69.1 / -3,978   -16.0 / -385  -23.8 / -349
``symbol_inputs`` at global route, setup       -69.1            -16.0         -23.8
``symbol_inputs`` at global route, hold        +25.4            +12.0         +18.1
hold at global route, worst                    +10.6            +10.9         +10.9
hold buffers, clock tree stage                 809              768           768
hold buffers, route stage                      413              442           506
input hold pads, D pins                        205              51            141
setup at the finish, worst / TNS (ps)          -27.9 / -994     +13.3         +8.7 / 0
symbol inputs, SS setup plain                  -27.9            +13.3         +8.7
symbol inputs, SS setup with router's terms    -71.9            -16.2         -26.1
symbol inputs, SS setup, classic bound         -62.2            -20.8         -28.4
symbol inputs, FF hold plain                   +49.5            -4.0          0.0
symbol inputs, FF hold, router's terms         (not run)        (not run)     -7.1
symbol inputs, FF hold, classic bound          +24.5            -24.2         -21.5
clock nets' loss, symbol inputs, SS / FF       34.0 / 25.0      34.1 / 20.2   37.1 / 21.5
capture registers to the mean, SS late         +23.6            -30.4         -28.7
=============================================  ===============  ============  ============

The route stage's hold buffers are those of its two hold repairs. Run A2's
logs were replaced by run B's, so its counts are from the log as read after
the run.

Clock tree
----------

We keep the tree builder's core tree as it was (LVT ``BUFx4`` to
``BUFx16f``, clock layers M4 to M7 under ``clock_spaced``), and build only the
capture branch by hand. The reports point at the shared trunk: the tile pins
are reached at 252.5 ps and the registers at 445.1 ps (SS, late), and the
symbol inputs' worst path shares 339 ps of tree with its reference register
with no common path credited, which the derates turn into about 34 ps of
setup at SS on that path alone, and the same share on every tile-to-top path.
A faster trunk (SLVT buffers, or the trunk held to M6 and M7) would lower that
cost and the clock nets' coupling, and was not tried in these runs.

================================  ================================  ================================
arrival at SS / FF (ps, late)     release 1.3                       900 MHz, run B
================================  ================================  ================================
``clk`` registers, mean (spread)  470.7 (31.4) / 292.0 (27.1)       445.1 (52.4) / 283.5 (35.5)
``reg_clk`` registers, mean       478.6 / 278.8                     447.6 / 261.8
tiles' clock pins, mean (spread)  265.9 (10.3) / 168.1 (6.6)        252.5 (25.4) / 166.5 (22.4)
memories, mean (spread)           379.4 (47.6) / 235.9 (33.4)       358.5 (27.7) / 230.9 (25.2)
symbol captures, mean (spread)    473.6 (12.7) / 258.6 (8.1)        416.4 (4.5) / 237.5 (2.7)
decision outputs, mean (spread)   471.0 (1.6) / 254.9 (1.4)         437.5 (5.1) / 237.8 (1.6)
================================  ================================  ================================

Release 1.3's rows are ``make clock-report`` and ``make input-window`` on
a clean clone at 6cd34e6, run B's are ``make GRADE=900 clock-report``
and ``make GRADE=900 input-window``. The capture branch widens the register
spread at SS to 52.4 ps on purpose, since its registers sit 28.7 ps ahead of
the mean. ``reg_clk``'s root chain of 14 delay buffers follows the core tree's
mean as before (447.6 ps against 445.1 ps).

Crosstalk
---------

``make GRADE=900 crosstalk`` on run B's layouts fails. Its sessions ran while
a rebuild rewrote the top's final database, which came out equal to run B's
(the DEF's content matches the sign-off run's copy), so the figures stand.

======  =====  =====  ======  ======  =======  ==========
level   mode   check  plain   router  classic  clock loss
======  =====  =====  ======  ======  =======  ==========
tile    func   setup  +74.2   +31.2   +73.1    2.98
tile    func   hold   +11.0   +9.2    +9.7     1.58
top     func   setup  +8.7    -26.2   -28.4    38.08
top     func   hold   0.0     -7.1    -21.5    21.68
top     shift  hold   0.0     -1.8    -21.5    23.53
flat    func   setup  +39.8   +5.4    +6.0     38.08
flat    func   hold   +2.0    -5.1    -19.6    21.79
flat    shift  hold   +2.0    +0.1    -19.6    24.32
======  =====  =====  ======  ======  =======  ==========

The clock nets' loss of a hold check by class, worst over the modes, against
the 4 ps bound (checks over it in parentheses):

===========================  ===============  ==============  ===============
class                        tile             top             flat
===========================  ===============  ==============  ===============
tile boundary                1.58 (0)         23.53 (1,364)   24.32 (1,331)
tile to tile                 -                0.80 (0)        -
lockup hop                   -                12.94 (1)       12.94 (1)
cross-band step registers    -                14.26 (12)      14.26 (12)
cross-band scan hops         -                11.65 (1)       11.65 (1)
within-band scan hops        1.27 (0)         14.41 (24)      14.41 (24)
inside one tile              -                -               1.48 (0)
others                       1.46 (0)         22.43 (760)     22.54 (797)
===========================  ===============  ==============  ===============

The symbol inputs fall in "others" (21.68 ps at ``u_input.data_q[64]`` in
func). Release 1.3 gave 23.04 ps there and 21.42 ps at the tile boundary.

Sign-off slack and electrical
-----------------------------

``signoff run signoff/mlse_tile_900.toml --only slack,electrical -j 4 --out
build/so_tile900`` and then ``signoff run signoff/mlse_top_900.toml --only
slack,electrical -j 4 --out build/so_slack900`` on run B's layouts::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_tile3/scan_en 0.2835 ns (at most 0.2792)
            fail slew/shift/SS: 1 pins over; worst u_tile3/scan_en 0.2835 ns (at most 0.2792)
    figures: period_ns=1.111 setup_slack_ns=0.031485 hold_slack_ns=0.007842

The tile's run passed both (setup +91.5 ps, hold +10.3 ps). The top's slack
passes with setup +31.5 ps and hold +7.8 ps. The slew on ``u_tile3/scan_en``
comes from the scan enable's planned tree, which these changes do not touch,
and no 900 MHz sign-off run of the first layout exists to tell whether it was
there before. Only the slack and electrical verdicts are read, since the
levels check needs the tile's whole run.

What is not met
---------------

- Electrical at the top: the slew on ``u_tile3/scan_en`` at SS, 4.3 ps over.

- The window under crosstalk: setup with the router's terms -26.1 ps and
  under the classic bound -28.4 ps at SS, FF hold under the classic bound
  -21.5 ps.
- The clock nets' loss on the symbol inputs is 37.1 ps at SS and 21.5 ps at
  FF, against 4 ps. About half comes from the reference register's path.
- The spaced input nets did not lower the router's wire term (16 to 19 ps on
  every path, 15 ps before).
- The capture branch's rule is three times the LEF's spacing, which leaves one
  free track at each side, where the core tree's nets keep two on M4 to M7.
