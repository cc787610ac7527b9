The top's pins back at release 1.2.1's places
=============================================

Release 1.3's first release run (ee57926) placed the top's pins again with
``place_pins`` from the rolled-in netlist, and 244 of the 265 signal pins
stood elsewhere along their edge than in release 1.2.1's layout (3add435),
in another order. The release plan keeps the outline, pins, macro places and
channels, so the pins were put back, and the top was built and judged again.

Fix
---

- ``flow/pin_places.py`` reads the routed top DEF of ``make release`` at
  3add435 and writes ``flow/mlse_top_pins.tcl``: one ``place_pin`` a signal
  pin, with its centre, layer and size. The file is generated and says so; it
  is committed, since release 1.2.1's build is not part of this one.
- ``flow/floorplan_top.tcl`` sources that file (the ``pin_places`` setting)
  in place of ``place_pins``, which stays for a level without it.
- ``make pin-places`` (``flow/check_pins.py``) compares every signal pin of
  the routed top with the file, centre within 1.5 nm and layer, and fails on
  an unlisted, missing or moved pin. ``make pin-places-fail`` moves
  ``sym_data[0]`` to the east edge in a copy and must fail; it does. Both run
  in ``make release``. On ee57926's routed top the check finds 244 pins
  elsewhere, the count that first showed the fault.

Runs
----

Each run is the top's back end from the floorplan (``make top-backend``,
4 flow threads) and ``make -j3 crosstalk``. The tile is unchanged: its
layout is that of ee57926.

=====================================  ==========  ==========  ==========  ==========
figure                                 pins only   input pads  input pads  input pads
                                       (380e174)   25 ps       35 ps       25 ps, kept
=====================================  ==========  ==========  ==========  ==========
pins at release 1.2.1's places         265 of 265  265         265         265
D pins padded at global route          \-          150         276         150
setup at SS, top, plain (ps)           +113.4      +111.9      +64.5       +93.0
setup at SS, top, router's terms (ps)  +64.6       +63.2       +32.6       +63.4
hold at FF, top, plain (ps)            +11.1       +11.1       +11.1       +11.1
hold under the classic bound, top      -0.1        +1.8        +1.4        +7.0
hold under the classic bound, flat     +0.9        +1.1        -0.4        +5.5
clock nets' loss, top / flat (ps)      18.30 /     14.97 /     17.44 /     14.21 /
                                       19.53       17.53       20.61       16.13
``make crosstalk``                     fails       open        fails       open
=====================================  ==========  ==========  ==========  ==========

"Open" is the verdict with every hold check positive under the classic bound
and only the listed clock-net loss over its 4 ps (``signoff/pending``). The
classic-bound holds are the worst of func and shift.

Pins only (380e174). With the pins at their places, ``signoff run --only
slack,electrical`` passed (setup +110.1 ps, hold +10.7 ps), but ``make
crosstalk`` failed: hold under the classic bound missed by 0.1 ps on
``sym_data[27]`` into ``u_input.data_q[27]``, in func and shift. The symbol
inputs' capture registers sit late in the clock tree, 38 ps after the
register that the input budget refers to, so the clock nets' couplings take
about 17 ps from these checks, and their plain hold was 17 ps.

Input pads at 25 ps. ``flow/route.tcl`` (INPUT HOLD) pads each D pin that a
path from an input reaches under a margin at global route, one
``BUFx2_ASAP7_75t_R`` a round. It raised the worst classic-bound hold to
+1.8 ps, though the global-route estimate read every such path at 25 ps or
more: the routed plain hold of ``sym_data[57]`` was 16.9 ps.

Input pads at 35 ps. Taken back: setup fell to +64.5 ps (+32.6 with the
router's terms, on ``sym_data[66]``) while the classic-bound hold fell too, to
-0.4 ps flat. The routed path of ``sym_data[64]`` showed why. Of its six
buffers, power recovery had downsized four (``BUFx4`` to ``BUFx3``), which are
faster on their light loads, since its hold floor is the flow's 10 ps margin
with extraction; it took back most of what the pads added. A session on the
final database with the placement estimate read the path at 17.5 ps, against
19.3 ps on the extraction, so the estimate was not the cause.

Input pads at 25 ps, kept. Recovery now leaves the buffers between an input
port and its register (798 cells at the top) at their masters, as it does
the port registers (``keep_input_chains`` in ``flow/mlse_top_settings.tcl``,
class ``input_chain`` in ``flow/recover.tcl``). The tile's recovery is
unchanged. Every hold check is positive under the classic bound (+7.0 ps top
shift, +5.5 ps flat shift; +11.1 ps in func at both), setup keeps +93.0 ps
plain and +63.4 ps with the router's terms, and the clock nets' loss is the
lowest of the rebuilds (14.21 ps top, 16.13 ps flat), still over the bound.

The kept run's cells by class (``make cell-growth``, same layout): 33,275
placed cells at the top (32,218 at ee57926), hold buffers on scan paths 156
(at most 400), the three placement-repair classes 6,423 (6,043 at ee57926;
aim 3,221), and 564 hold buffers from input ports.

The last column's flow is 3b2f467. Its top sign-off was stopped after the
groups up to ``power`` had passed (20 groups; DRC, drop and the rest not
run), since the planned trees were put back on the same flow
next: the recovery's input chains had been what closed the symbol inputs'
window for them too (``runs/planned-trees.rst``, Third version). The
sign-off, the compare with the baseline, the record and the release run are
on that layout (``runs/release-1.3.rst``).
