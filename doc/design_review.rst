Design review
=============

The architecture was reviewed against the requirements before any design
work, by reviewers who had no part in it. They worked concrete cases through
the plan step by step, recomputed its budgets and simulated the schedule's
step arithmetic. R1 to R12 are serious. A second reading of the plan added S1
and S2. Each row gives the failing case, the fix now in the specification, and
the test or run that covers it. A cover marked *planned* does not exist yet.

What held: the six-macro rotation and both read slots give at most one access
per macro in every step; each lane delivers one decision a step in order; the
reorder slots never collide; the modulo compare holds (2 x 255 = 510 < 512);
the 32-bit accumulators cannot overflow (R0 is at most 2^21 a period); R0 = 0
forces R1 = 0.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the input idle during reset no step runs, so step-gated registers
       with a synchronous reset never see an edge and stay unknown, or keep
       their old values after a core reset alone.
     - serious
     - Every clock-gate enable is step OR the local reset; the minimum
       ``rst_n`` length covers the synchronizer, the reset registers and one
       gated edge.
     - Bench runs ``core_reset`` and ``both_resets`` (random start state);
       four-state run (``make four-state``).
   * - R2
     - A read in step t with no step in the next cycle: the macro output is
       unknown after a cycle without an access, and a step-gated capture loads
       it later.
     - serious
     - SRAM clocks run free; read data is captured in the cycle after the read
       by a register enabled from the registered read strobe.
     - Bench runs ``stalls`` and ``sparse``, bit-exact.
   * - R3
     - A register access with no traffic, or with ``dec_ready`` low, never
       gets a step, so ``reg_ack`` hangs.
     - serious
     - Solver, table initialization and register port use any cycle the
       datapath leaves free, stall cycles included.
     - Bench run ``registers``.
   * - R4
     - Sparse input: a second step is decided on a word that the first step
       takes, and a top band stepped a cycle early samples wrong decisions.
     - serious
     - Step decided from the FIFO count less the steps in flight; each band
       and each tile has its own step register, all equal in time.
     - Bench runs ``sparse`` and ``stalls``.
   * - R5
     - The target tables have no reset, so generations 0 to 2 decode with
       unknown or stale constants after power-up or a core reset.
     - serious
     - After every core reset the table initialization writes the ``A_INIT``
       target into all words before ``sym_ready`` rises.
     - Bench runs ``swap`` (first traffic after reset) and ``core_reset``.
   * - R6
     - ``scan_en`` and ``test_mode`` registered at the tile edge turn a capture
       cycle into a shift.
     - serious
     - Both reach the tiles buffered, never registered.
     - Scan shift and capture simulation (``make scan-sim-tile scan-sim-top``).
   * - R7
     - Records of all lanes arrive in eight consecutive steps and meet solver
       and port accesses on the single-port record memories; constants loads
       overlap on the bus alike.
     - serious
     - Each tile holds its record until its collection slot; loads use the
       lane's own 8-step slot.
     - Schedule check in the model (``make schedule``); assertion in every
       macro wrapper.
   * - R8
     - Swapping constants at the window's first step changes them under the
       outgoing window's last symbols still in the pipeline.
     - serious
     - A window-start marker travels with the data; each stage swaps when it
       reaches it.
     - Bench run ``swap``, bit-exact across every swap.
   * - R9
     - The top tree balanced to the tile clock pins makes tile registers lag
       the top's, and about 1,300 inputs into the tiles miss hold.
     - serious
     - Tile clock pins tapped ahead of the top's registers by the tile's
       insertion delay.
     - Flat timing at FF on the routed layouts: +52.3 ps into the tiles
       and +37.2 ps out of them (``runs/flat-routed.rst``).
   * - R10
     - Every SRAM input needs 50 ps of hold; five buffers per input exceed the
       top's cell budget.
     - serious
     - SRAM clock pins on their own early branch.
     - Hold at FF at sign-off, +9.0 ps at the top
       (``runs/signoff-top.rst``).
   * - R11
     - The six symbol buffers alone use most of the top's share of IR drop.
     - serious
     - 0.5% tile and 2.5% top; power feeds and straps over the symbol-buffer
       cluster.
     - ``ir`` at both levels: tile 0.30%, top 2.13% on VDD and 2.12% on VSS,
       2.43% together against the 3% rail budget (``runs/signoff-top.rst``,
       ``runs/ir-split.rst``).
   * - R12
     - The kit's macro models OR a write into the old word, or are empty, so
       word 1,536 corrupts word 0 at symbol 12,288.
     - serious
     - Own models of all four macros: a write replaces the word, read data is
       unknown after a cycle without an access.
     - Bench run ``swap`` past symbol 12,288 and the reorder wrap; unit test
       of the models.
   * - R13
     - The table word lacks a_r and a_i for the post-filter.
     - minor
     - a_r in table I's spare bits, a_i in table Q's.
     - Bench run ``swap``.
   * - R14
     - The writer returns to a macro 1,280 steps after leaving it, which
       bounds D from above.
     - minor
     - D = 384, inside the range that the schedule check passes.
     - Schedule check in the model.
   * - R15
     - A window's first symbol sees the previous symbol and tentative decision
       of an unrelated earlier symbol.
     - minor
     - Both cleared at every window start, state metrics too.
     - Model and bench define and check the same rule.
   * - R16
     - ``set_false_path -hold`` on the crossing in shift mode leaves the scan
       hop between the clocks without a hold check.
     - minor
     - Crossing exceptions only in func; one tester clock in shift; lockup
       latches at clock changes.
     - Lockup latch in the stitched top (scan simulation); shift-mode hold
       at sign-off, +33.1 ps at SS and +9.0 ps at FF.
   * - R17
     - Handshake outputs from reset flops stay high into the reset, so a
       transfer completes into logic in reset.
     - minor
     - Superseded by S1.
     - Bench run ``core_reset`` and ``reg_reset``.
   * - R18
     - 24,000 cells with 3,600 scan flops do not fit 70 x 70 um at 58%.
     - minor
     - Tile sized from the trial synthesis.
     - Placed utilization script.
   * - R19
     - The top's own units may exceed 12,000 cells.
     - minor
     - Counted at the trial synthesis, not padded or cut.
     - Trial synthesis record in ``runs/``.
   * - R20
     - ENGINES = 3 needs 1.5 symbol-buffer writes a step.
     - minor
     - A limit of this plan; 3 reopens it.
     - Trial synthesis record in ``runs/``.
   * - S1
     - Only this block is reset while its neighbours run. ``rst_n`` may arrive
       625 ps into the cycle and ``sym_ready`` needs 810 ps outside, so an
       asynchronously gated ``sym_ready`` cannot drop in that cycle, and an
       assertion on the sender's sampling edge splits the sender's view of
       ready. ``dec_valid`` and ``reg_ack`` alike.
     - serious
     - Assertion is synchronized too. The handshake outputs drop from flops
       first and the rest of the domain one cycle later; the minimum reset
       lengths include these cycles.
     - Bench runs ``core_reset`` and ``reg_reset`` (outputs low within 3
       cycles, no transfer after); output port timing at sign-off.
   * - S2
     - ``A_INIT`` under the core reset is cleared by the very reset that
       should apply it, and a write after the reset races the table
       initialization.
     - serious
     - ``A_INIT`` lives in the ``reg_clk`` domain under ``reg_rst_n`` only; the
       core copies it by a handshake before the table initialization, and a
       write applies at the next core reset.
     - Bench runs ``swap`` and ``registers``.

Findings from the routed layouts
--------------------------------

A reading of the routed layouts and their sign-off runs added A to C, a
reading of release 1.0 added D to F, and a reading of release 1.1 added G
and H. Each row gives what was found, what was
done, and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - finding
     - severity
     - fix or standing weakness
     - covered by
   * - A
     - The router's crosstalk cure is turned off at both levels. With it on,
       it buffered the top's nets to an edge-rate target of about 71 ps at
       SS on every net (the library allows 320 ps) and added 9,869 buffers,
       a quarter of them on nets over the tiles and 2,081 on nets driven by
       scan flops. The nets over the tiles are branches of the placement
       repair's buffer trees that run from the south band to the channel
       between the two tile rows and from the top's registers to the tiles'
       pins: the shortest way crosses a tile on M6 and M7, since the
       vertical channels are 10.8 um wide.
     - moderate
     - **Fixed in release 1.1.** A routing obstruction over each tile keeps
       M6 and M7 there to the power straps, so no top net runs over a tile,
       and the trunk and branch clock nets carry a rule of twice the LEF's
       spacing. The repairs of both levels time with the router's crosstalk
       terms. ``make crosstalk`` judges setup and hold with coupling at
       both levels and flat, under the router's terms and the classic
       bound, and all pass. The cure stays off. The bound on the clock
       nets' share of a hold check is missed and listed in
       ``signoff/pending``.
     - ``runs/crosstalk.rst``, ``runs/long-nets.rst``
   * - B
     - The committed layout pictures were placement-density heat maps, from
       which the floorplan could not be read.
     - minor
     - **Fixed.** Each level has a plain picture from its routed layout: tile
       and memory outlines with their instance names, placed cells, the top
       power straps and the pins (``make pictures-plain``), beside the heat
       map (``make pictures-routed``), and the static-drop maps of both
       rails from the sign-off run (``make drop-maps``).
     - ``doc/pictures/``
   * - C
     - In shift both clock pins carry the tester's clock, and ``reg_clk``'s
       small tree reaches its registers far earlier than the core tree. The
       flow delays ``reg_clk`` at its root by a chain of ``BUFx4`` cells to
       the core tree's mean arrival, a cost that func pays too.
     - minor
     - **Kept, with its figures** in ``doc/plan.rst`` (Clocking): insertion,
       power and area of the chain in func, and the shift hold between the
       clocks with and without it at SS and FF (``make shift-chain``). The
       chain is sized on the clock wires' estimate, and routing speeds the
       core tree by about 60 ps at SS while the chain stays; the paths from
       ``clk`` to ``reg_clk`` therefore keep a hold margin of 70 ps in the
       flow (``flow/hold_shift.tcl``).
     - ``doc/plan.rst`` (Register clock in shift); shift-mode hold at
       sign-off (``runs/signoff-top.rst``)
   * - D
     - About a tenth of the top's die holds no cell or memory, south of
       ``u_tile5`` to ``u_tile7``.
     - minor
     - **Listed.** The outline stays. ``doc/plan.rst`` (Sizes) gives the
       empty area, 15,601 um2 or 10.2% of the die (``make empty-area``), what
       sets the die's height and width, and how a derivative could take it
       back.
     - ``doc/plan.rst`` (Sizes)
   * - E
     - Placement and the later stages add about 43% to the top's
       synthesized cells, with no breakdown to aim an area recovery at.
     - minor
     - **Fixed.** ``make cell-growth`` counts the added cells by class on
       the routed top, and ``doc/plan.rst`` (Sizes) gives the table for
       releases 1.0 and 1.1. The placement repair's buffers are the largest
       class, then hold buffers on scan paths.
     - ``doc/plan.rst`` (Sizes)
   * - F
     - The sign-off DRC judged 314 of the top's 1,568 windows in each draw.
     - minor
     - **Widened, still sampled.** Three further draws (``--seed`` 2 to 4)
       on the release 1.1 top passed, and ``make drc-windows`` counts 694 of
       the 1,568 windows judged in all (66 of the tile's 81 over three
       draws). Each draw adds fewer new windows.
     - ``runs/signoff-top.rst``
   * - G
     - The worst hold under the classic crosstalk bound (+2.4 ps) and the
       clock nets' 33.1 ps loss both sit on a scan hop from the west band
       (``g_lane[3]``) into the south band (``step_tile[2]`` SI), and the top
       has 1,631 scan hold buffers. The stitch orders the chains by place,
       not by clock branch.
     - minor
     - **Listed.** Ordering the chains by clock branch moves the base layout,
       which release 1.2 keeps, so it stays a known weakness with these
       figures.
     - ``README.rst`` (Known weaknesses), ``runs/crosstalk.rst``
   * - H
     - The tile's ``acc_valid`` reset-value mutant survives: it only differs
       from the tile's reset until the first record, which no top port
       shows.
     - minor
     - **Fixed, bench only.** ``doc/interface.rst`` (Tile ports) now states
       that a reset clears ``acc_valid`` and that it stays low until the
       record that the next ``acc_take`` asks for. The bench drives a tile of
       its own as the top drives each tile (reset with no step, stalls, three
       takes, a reset in mid-record) and asserts that protocol at its ports
       in every run. A tile whose ``acc_valid`` resets to 1 fails all 12
       runs, and the tile's mutants are now 30 of 30.
     - ``tb/mlse_tb.sv``, ``runs/signoff-tile.rst``
   * - I
     - ``make top-check`` failed its memory orientation item on
       ``u_symbuf3`` to ``u_symbuf5``, and the routed check passed only
       because hold buffers and tie cells beside the pins counted as the
       memories' logic.
     - minor
     - **Fixed in the check.** Each memory net is traced through buffers and
       inverters to the logic it reaches, leaving ties, fill and ports out.
       The stitched failure came from the unbuffered clock net's 4,626
       loads: all 12 memories now pass on the stitched and routed top of
       both grades, ``u_symbuf1`` closest (logic centre 3.2 um behind its
       pin edge, within half the memory's width). A copy with ``u_symbuf3``
       mirrored must fail and name it. The 900 MHz grade keeps the
       columns' orientation, since its write paths keep over 400 ps and its
       reads over 600 ps of setup (``runs/grade900-top.rst``).
     - ``make top-check`` in CI at both grades, ``make layout-limits`` and
       ``own-checks-fail`` in the release run

Review of the release 1.2 plan
------------------------------

The plan's release 1.2 section was read against the requirements, the
interface, the specification, the top's south-band RTL and the sign-off
command's frozen and record checks. No fault was found in the freeze function
itself: only a reset's copy or the solver's result loads the constant
generator, period P-1's table writes end by step 512P + 1344 before period
P's solve, and the written bit, taken like ``core_addr``, is stable while the
core serves the write. Three faults lay in how the ECO is checked. The files and targets named below
are those of releases 1.2 and 1.2.1 (3add435).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A target "tile GDS byte-identical to 1.1's" fails on every rebuild,
       since the GDS writer stamps the time into the header; read against
       the tile built in the same run it proves nothing.
     - serious
     - The ECO stage is shown to write no tile file: the tile's files are
       summed before its first step and after its last, and compared. The
       tile's text views are compared with the 1.1 hand-off manifest
       (``eco/tile-1.1.sha256``), and its GDS with the 1.1 tile's, built from
       the release commit, by a layout XOR of every layer.
     - ``build/eco/tile_unchanged.txt`` (``make eco-backend``),
       ``make tile-unchanged-views tile-unchanged-gds``, each failing on a
       spoiled input (``make tile-unchanged-fail``,
       ``build/eco/tile_spoiled.txt``)
   * - E2
     - The ECO adds flops to a top chain and one ``reg_clk`` flop. The scan
       shift simulation and the hand-off scan trace take their lengths from
       the 1.1 stitch report, so they would expect the chain shorter, and with
       inverting scan flops an odd count inverts every expected bit.
     - serious
     - The ECO writes its own chain list, the 1.1 list with the counts of
       the chains that took flops raised, and the ECO top's shift simulation
       and hand-off scan trace read it. The ``reg_clk`` flop goes into chain
       15's ``reg_clk`` tail behind its lockup latch.
     - ``make scan-sim-eco`` (all 16 chains on the routed ECO netlist) and
       ``make scan-sim-eco-fail`` (one chain expected a flop longer fails)
   * - E3
     - The ECO configuration needs a name of its own, since a run empties
       its folder, and the record check reads only rows under that name: the
       first run fails with no row, and ``--record`` would compare the ECO
       with itself.
     - serious
     - ``signoff/mlse_top_freeze.toml``. Its rows in ``runs/signoff.csv`` are
       copies of the 1.1 top's and are never recorded over; ``make
       signoff-eco`` drops ``--record``. Revised after release 1.2 (below).
     - The record check of the ECO's run in ``make signoff``
       (``runs/eco-freeze.rst``)

E3 revised after release 1.2
----------------------------

Release 1.2 ended with the ECO top at SIGNOFF OPEN on one record row, so the
fix of E3 could never give the release bars on the ECO top. The revision
below replaced it in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E3 (revised)
     - The copied rows hold the 1.1 top's count of endpoints under
       exceptions, which the record compares exactly. The FREEZE register is
       by design one more endpoint under the register port's crossing
       exceptions (298 to 300, setup and hold), so the ECO top can only
       reach SIGNOFF OPEN and the release bars never apply to it. The record
       holds one design's figures from run to run and keeps its exceptions
       from growing unseen. It is not the place to compare two designs.
     - serious
     - The comparison with release 1.1 is the ECO's own check
       (``flow/eco_compare.py``). It reads the ECO top's sign-off figures
       against the 1.1 top's recorded rows, each within the record's
       tolerance or named as a designed difference with its change and cause
       (``eco/freeze_differences.csv``), and fails on any other difference.
       Once it passed, the ECO top's rows were recorded from its own run. The
       tile's and the 1.1 top's rows are never recorded over. ``make
       signoff-eco`` passes ``--record`` and ``--release`` on like the other
       levels.
     - ``make eco-checks`` (the compare, and the 1.1 rows against release
       1.1's file), ``make eco-checks-fail`` (a difference that is not named,
       a missing figure, a report cut in half and a changed 1.1 row each
       fail), and SIGNOFF PASS with the release bars on the ECO top in
       ``make release`` (``runs/eco-freeze.rst``)

Review of the release 1.3 plan
------------------------------

The plan's release 1.3 section was read with the requirements, working cases
through it in ordinary operation, at limits and mode changes, and against the
budgets. Four serious and four minor faults were found and fixed in the plan.
The coverage column names what release 1.3 runs for each; where the figure is
not yet met, ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Stitching cannot meet the 4 ps clock-net bound: tile chains keep their
       places, so top-to-tile hops remain whose clock paths part above the
       tile's clock pin, and functional boundary checks have the same shape.
     - serious
     - The bound is treated on the clock nets (spaced rule on the top's
       clock nets and the tile's upper levels), stitching serves the scan
       hold buffers only, and the bound stays 4 ps for every class.
     - ``make crosstalk`` at tile, top and flat, by class of check
       (``runs/crosstalk.rst``)
   * - S2
     - A guard measured on release 1.2.1 does not bound setup after recovery:
       that top came from the ECO script, and flat timing puts OCV on the
       tile's whole tree on boundary paths.
     - serious
     - The guard comes from the baseline: flow against sign-off slack over
       the guard window plus top against flat on boundary paths; a change
       that leaves a path under the guard is taken back.
     - ``make recovery-guard`` and ``recovery-guard-fail``
       (``runs/baseline.rst``); sign-off slack, ``make flat-timing`` and
       ``make loop-report`` on the release run
   * - S3
     - Clock gates and synchronizer flops sit on paths with slack: sizing a
       gate moves a whole leaf, and a slower synchronizer resolves worse.
     - serious
     - Only data-path cells are candidates; the clock network, clock gates,
       delay chain, lockup latches, synchronizers, port registers and
       planned repeaters are kept.
     - ``make recovery-check`` and ``recovery-check-fail`` on the routed
       layouts; hold at FF in func and shift at sign-off
   * - S4
     - Downsizing by slack alone breaks the data-path crosstalk limits on
       parallel buses that switch together.
     - serious
     - A change stands only with the nets it drives within slew,
       capacitance and fanout, timed with the router's crosstalk terms, and
       one drive step at a time; crosstalk is run after recovery.
     - ``make crosstalk`` after recovery; sign-off ``electrical``
   * - S5
     - The floorplan text said the top crosses the tiles on M6 and M7.
     - minor
     - The floorplan text states release 1.1's rule and its reason.
     - ``make long-nets`` and ``make clock-report``
   * - S6
     - The ECO top's rows retire, and a compare by level name would read
       release 1.1's rows; roll-in and recovery in one compare leave
       rebuild-only changes without a cause.
     - minor
     - The baseline is compared with release 1.2.1's rows read at 3add435,
       and each recovery step with the baseline.
     - ``make compare compare-fail`` (``runs/baseline.rst``), ``make
       step-compare`` (``runs/recovery.rst``)
   * - S7
     - The named classes of added cells did not sum to the total, and a
       target on the repair classes alone could be met by moving buffers
       into the planned trees.
     - minor
     - All classes are listed, and the target counts the planned trees'
       buffers with the repair classes.
     - ``make cell-growth`` on the release run
   * - S8
     - Stitching after the clock tree would escape CI, which checks chains
       on the placed design.
     - minor
     - The stitch stays before the clock tree stage, guided by a trial tree;
       after the tree, the share of hops within one leaf is checked.
     - CI's floorplan and scan checks; ``make scan-leaf-share`` and
       ``scan-leaf-share-fail``

Review of the release 1.4 plan
------------------------------

The plan's 900 MHz grade was read with the requirements, release 1.3's
records, its sign-off configurations and the locked limits, working cases
through it in ordinary operation, at limits and mode changes, and against the
budgets. Four serious and two minor faults were found and fixed in the plan.
The coverage column names the run of the grade's first full pass
(``runs/grade900-pass.rst``) or trial (``runs/grade900-trial.rst``); where a
figure is not yet met, ``signoff/pending`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The power target (197.7 mW, release 1.3's power times 1.125) has no
       room, while every means of speed costs power.
     - serious
     - Threshold and sizing choices are priced in power, and register groups
       that hold during ``workload`` move behind clock gates in the RTL,
       each from the registers' power report.
     - ``make register-power`` (``runs/register-power.rst``); the trial's
       power; sign-off ``power`` at ``mlse_top_900``
   * - T2
     - Moving the capture clock or the pad cannot close the symbol-input
       window, and release 1.3's capture registers sit 60 ps ahead of the
       mean, over the 55.6 ps that sign-off allows at 1.111 ns.
     - serious
     - The window is derived from its parts within 271 ps, and the flow
       builds a shallow capture branch 35 ps ahead of the mean with spaced
       input and branch nets.
     - ``doc/plan.rst`` (Symbol-input window at 1.111 ns), ``make
       input-window``, sign-off ``slack`` and ``clocks`` at
       ``mlse_top_900``, ``make crosstalk`` at 900 MHz
   * - T3
     - The budget table took 139 ps from plain slack only, while the
       crosstalk limits must hold too.
     - serious
     - The budget table carries the crosstalk rows at tile, top, flat and
       the ports.
     - ``doc/plan.rst`` (Budgets at 1.111 ns), ``make crosstalk`` at both
       grades
   * - T4
     - With ``+period_ns=1.111`` the bench ran ``reg_clk`` at 4.444 ns, which
       fails the bench check, and its freeze allowance was fixed at 16
       cycles.
     - serious
     - ``+reg_period_ns`` (four core periods by default) and an allowance
       from both periods (16 and 18 cycles); the interface gives each
       grade's point of decision.
     - sign-off ``bench`` at all four levels; the freeze cases at 1.111 ns
       and 5.0 ns
   * - T5
     - A core sized from the netlist grows a site column and passes 7,800
       um2 with under 1 um2 of growth.
     - minor
     - The tile's core is fixed at release 1.3's (both grades), which leaves
       127 um2 of cell area over release 1.3's 4,475.4 um2.
     - sign-off ``goals`` at ``mlse_tile_900``; ``make threshold-cells``
       (4,416.7 um2 against 4,602.4 um2)
   * - T6
     - After an RTL change the 800 MHz grade's released rows would stand,
       and a cell count 2% off fails its record check.
     - minor
     - The 800 MHz grade is signed off again and compared with release
       1.3's rows read at 6cd34e6; its rows are recorded again in the
       release run.
     - ``make compare COMPARE_WITH=release-1.3`` (``runs/grade800.rst``)

