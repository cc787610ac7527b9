Register power and clock gates for holding groups
=================================================

The 900 MHz grade may draw at most 197.7 mW at the top on the ``workload``
bench run, which is release 1.3's 175.71 mW times 1.125. Registers and clock
trees are most of the logic's power, and most flops hold their value under an
enable multiplexer on a free-running or step-gated clock. We measured where
the registers' power goes, by unit and by register group, and put the groups
that hold for most of the run behind clock gates of their own.

Report
------

``flow/register_power.py`` reads a level's sign-off power table
(``power/instances.tsv``), the activity that the power was computed with
(``activity/activity.tcl``) and the netlist it was computed on
(``layout/final.v``). Every register is traced back through buffers and
clock gates to its clock port, and it is grouped by unit (its instance path,
with generate indices merged) and by group (its RTL name, bits merged). For
each group it gives the power at TT, the clock pins' edges relative to the
clock port, the output changes per clock cycle, and the clock it sits behind.

The power table gives only each register's sum. The clock pin's share is the
median energy per clock transition of the flops of the same master whose D
and Q change on fewer than 1% of their clock edges, times each register's own
clock transitions. For SDFHx1_ASAP7_75t_R this is 0.581 fJ at the tile and
0.584 fJ at the top. The clock tree's power is that of the buffers and gates
between the clock ports and the registers. It agrees with the sign-off
command's own ``clock_power_mw`` at both levels (1.936 and 4.092 mW).

``make register-power`` reports both levels of ``build/signoff``, and
``POWER_RUN`` names another sign-off folder. ``make register-power-fail``
gives the report two spoiled copies of the tile's activity. One is cut after
60,000 lines and the other drops every tenth figure, and both must fail.

Release 1.3
-----------

Run: ``make register-power POWER_RUN=<clone>/build/signoff``, on the sign-off runs of a clone at 6cd34e6
(release 1.3's sign-off runs at 6cd34e6, ``workload`` at 800 MHz, TT).

============================================  =========  =========
figure                                        tile       top
============================================  =========  =========
level power, instance table                   12.019 mW  43.559 mW
registers                                     5,552      7,226
registers' power                              6.300 mW   7.606 mW
registers' clock pin internal power           4.558 mW   6.381 mW
register clock pins behind a gate             5,551      2,525
clock pins off, weighted by time off          11.4%      4.0%
clock tree, buffers and gates                 1.936 mW   4.092 mW
registers and clock tree, share of the level  68.5%      26.9%
============================================  =========  =========

The top's table holds the SRAMs' Liberty power (27.56 mW), which is why its
share is low. Every tile flop but ``reset`` sits behind the step gate, which
is on 88.6% of the run.

Units by register power (mW, one tile and the top's own cells):

=====  ===============================================  =====  ======  ==========
level  unit                                             flops  total   clock pins
=====  ===============================================  =====  ======  ==========
tile   ``g_pair[*].u_pair.u_engine_q.u_branch_metric``  1264   1.4225  1.0362
tile   ``g_pair[*].u_pair.u_engine_i.u_branch_metric``  1264   1.4203  1.0362
tile   ``g_pair[*].u_pair.u_constants``                 1012   0.8359  0.8236
tile   ``g_pair[*].u_pair.u_engine_q.u_survivor``       500    0.7528  0.4115
tile   ``g_pair[*].u_pair.u_engine_i.u_survivor``       500    0.7515  0.4115
tile   ``g_pair[*].u_pair.u_postfilter``                366    0.3676  0.3059
tile   ``g_pair[*].u_pair.u_statistics``                232    0.2617  0.1907
top    ``g_lane[*].u_lane``                             2040   2.1662  1.7798
top    ``u_symbuf``                                     930    1.0387  0.8543
top    ``g_collect[*].u_collect``                       632    0.8115  0.5223
top    ``u_input``                                      570    0.7083  0.5330
top    ``u_south.u_table_ctrl``                         517    0.4875  0.4779
top    ``u_output``                                     429    0.4193  0.3938
top    ``g_second[*].u_second``                         420    0.3878  0.3657
top    ``u_south.u_const_gen``                          392    0.3664  0.3601
=====  ===============================================  =====  ======  ==========

Groups by register power (mW). The clock edges column is the share of the clock's
edges that reach the group, and changes are output changes per clock cycle:

=====  ==========================================  =====  ======  ==========  ===========  =======
level  group                                       flops  total   clock pins  clock edges  changes
=====  ==========================================  =====  ======  ==========  ===========  =======
top    ``g_lane[*].u_lane hold``                   896    0.8609  0.8341      1.000        0.0439
top    ``g_lane[*].u_lane shifter``                784    0.8599  0.6493      0.886        0.1696
tile   ``u_engine_q.u_survivor path``              496    0.7470  0.4082      0.886        0.3737
tile   ``u_engine_i.u_survivor path``              496    0.7448  0.4082      0.886        0.3721
top    ``u_symbuf capture``                        672    0.6976  0.6279      1.000        0.0648
top    ``g_collect[*].u_collect pack``             512    0.6796  0.4241      0.886        0.3387
top    ``u_input words``                           448    0.4770  0.4189      1.000        0.1096
tile   ``u_engine_i.u_branch_metric branch_diff``  432    0.4590  0.3555      0.886        0.1339
tile   ``u_engine_q.u_branch_metric branch_diff``  432    0.4573  0.3555      0.886        0.1323
tile   ``u_constants shadow_i``                    504    0.4164  0.4103      0.886        0.0003
tile   ``u_constants shadow_q``                    504    0.4160  0.4100      0.886        0.0003
top    ``u_output words``                          384    0.3575  0.3518      1.000        0.0255
tile   ``u_engine_q.u_branch_metric branch``       256    0.3552  0.2107      0.886        0.3589
tile   ``u_engine_i.u_branch_metric branch``       256    0.3537  0.2107      0.886        0.3628
tile   ``u_engine_i.u_branch_metric expected``     384    0.3169  0.3119      0.886        0.0002
tile   ``u_engine_q.u_branch_metric expected``     384    0.3169  0.3119      0.886        0.0002
tile   ``u_engine_q.u_branch_metric steps``        160    0.2486  0.1317      0.886        0.3622
tile   ``u_engine_i.u_branch_metric steps``        160    0.2458  0.1317      0.886        0.3582
top    ``u_south.u_table_ctrl word_i``             252    0.2369  0.2330      1.000        0.0023
top    ``u_south.u_table_ctrl word_q``             252    0.2367  0.2328      1.000        0.0022
=====  ==========================================  =====  ======  ==========  ===========  =======

Tile groups are under ``g_pair[*].u_pair`` and are one tile's, so each counts
eight times at the top.

Saving of a gate
----------------

A gated group keeps the clock pin's internal power only in the cycles in which
it loads. We read the load enable of each candidate from the RTL and took the
share of cycles in which it is true from the same activity file, as the high
time of the register that drives it (``constants_load``, ``held_start`` and
``start`` in the tile, ``lane_tag``, ``strobe``, ``second_parity``,
``load_capture`` and ``solve_capture`` at the top). The input and output
stores' entries take their share of the pushes, counted from their write
pointers. The estimate is the clock pins' internal power times the share of
cycles without a load. It leaves out the new gates' own power, the leaf
buffers under the gates, whose power also falls, and the enable multiplexers
that synthesis no longer builds.

Gated groups, with their enables and estimated savings at 800 MHz, TT:

=====  =======================================  =====  =============================  ============  ===========
level  group                                    gates  enable                         enable share  saving (mW)
=====  =======================================  =====  =============================  ============  ===========
tile   ``u_constants shadow_i``                 1      ``load``                       0.0246        0.4002
tile   ``u_constants shadow_q``                 1      ``load``                       0.0246        0.3999
tile   ``u_engine_i.u_branch_metric expected``  1      ``load`` (window start)        0.0060        0.3101
tile   ``u_engine_q.u_branch_metric expected``  1      ``load`` (window start)        0.0060        0.3101
tile   ``u_postfilter cross_i``                 1      ``start``                      0.0060        0.0781
tile   ``u_postfilter cross_q``                 1      ``start``                      0.0060        0.0781
tile   ``acc_data``                             1      ``take``, a beat, or nonzero   0.0586        0.0248
tile   ``u_postfilter target_real``             1      ``start``                      0.0060        0.0194
tile   ``u_postfilter target_imag``             1      ``start``                      0.0060        0.0189
top    ``g_lane[*].u_lane hold``                8      ``read_load``                  0.0877        0.7610
top    ``u_symbuf capture``                     6      ``strobe[m]``                  0.1296        0.5465
top    ``u_output words``                       6      push to the entry pair         0.0509        0.3339
top    ``u_input words``                        4      push to the entry              0.2196        0.3270
top    ``u_south.u_table_ctrl word_i``          1      ``load_capture``               0.0902        0.2120
top    ``u_south.u_table_ctrl word_q``          1      ``load_capture``               0.0902        0.2118
top    ``g_second[*].u_second hold``            2      ``hold_load``                  0.0386        0.1960
top    ``u_south.u_const_gen expected``         1      load two cycles ago, or reset  0.0012        0.1763
top    ``u_south.u_stats_ctrl record``          1      solve or port capture strobe   0.0750        0.1105
top    ``u_reorder capture``                    2      ``strobe[b]``                  0.1527        0.1014
=====  =======================================  =====  =============================  ============  ===========

Each tile gate has its copies in both pairs (and both engines), and each
generate copy at the top has its own gate. The stores whose entries load on
their own (``capture`` of the symbol and reorder buffers, ``words`` of the
input and output stores) have a gate for each entry, because one gate on the
group's enable would be on for most of the run. ``target_real`` and
``target_imag`` lie at the bar of 0.02 mW a tile, and they are kept because
they count eight times and share the enable of ``cross_i`` and ``cross_q``.

The sum is 1.640 mW a tile and 2.977 mW of the top's own cells, so
8 x 1.640 + 2.977 = 16.09 mW at the top at 800 MHz, and 18.11 mW scaled by
1.125 for 900 MHz.

Left on their clocks:

- data that changes most cycles, such as ``path``, ``branch_diff``,
  ``branch``, ``steps``, ``metric``, the lanes' ``shifter`` and ``sym_a/b``,
  the collectors' ``pack`` and ``u_input data_q``;
- the statistics accumulators ``sum_*`` (0.012 to 0.014 mW each a tile, since
  ``accumulate`` is on half the run);
- the tile's ``constants_i`` and ``constants_q``, which load every cycle from
  the constants bus and change on 15% of cycles;
- ``u_stats_capture lag0_data`` and ``lag1_data`` (0.050 mW each), the
  constant generator's ``cross_i``, ``cross_q``, ``i_scaled`` and
  ``r_scaled`` (0.036 to 0.044 mW each), and every smaller group.

RTL change
----------

The gates are instances of ``mlse_clock_gate`` with ``test_mode`` as their
test enable, as the existing step gates have, so scan shift clocks every flop.
The tile's gates take the step-gated clock. A gated register's D is the value
that it took under its enable before, so a gate only removes edges in which
the register kept its value. The exceptions are the tile's record register
``acc_data`` and the constant generator's ``expected``, which loaded every
cycle. ``acc_data`` takes zero outside a record's beats, so its enable is
``take``, a beat or a nonzero ``acc_data``, which holds from any state.
``expected`` follows the target two cycles after a load, so two new flops
(``loaded``) delay the load, and reset is added to the enable, so that the
values match the free-running ones from a reset on.

The stores' entries are registers of their own generate block (``entry`` of
``g_capture`` and ``g_word``, ``pair`` of ``g_pair``), because one unpacked
array written from several clocked blocks has several drivers. Their
instance names change accordingly.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/mlse_top.toml --only lock,design,bench -j 4 --out build/so_fn``
     - lock N/A (run outside the project root), design 14 of 14, bench 16 of 16
   * - ``signoff run signoff/mlse_tile.toml --only design,bench -j 4 --out build/so_fn_tile``
     - design 14 of 14, bench 15 of 15
   * - ``signoff run signoff/mlse_top.toml --only coverage,mutants -j 8 --out build/so_cm``
     - coverage: lines 98.55% (818 of 830), branches 97.92% (377 of 385); mutants 30 of 30 and 20 of 20 (one more proved equivalent in each); release 1.3 had 98.56%, 98.02%, 30 of 30 and 19 of 20
   * - ``make tile-synth`` (``build/mlse_tile/synth.v.log``)
     - 26,021 cells before, 24,770 after, 5,552 registers both
   * - ``make tile-equiv``
     - EQUIVALENT
   * - ``make top-synth``
     - 22,893 cells in release 1.3, 18,212 after, 7,227 registers
   * - ``make register-power-fail``
     - both spoiled inputs fail


The cell counts fall because the enable multiplexers of the gated groups are
gone (18 clock gates in the tile, 1 before; 53 at the top, 21 before).

Open
----

- The saving is an estimate from release 1.3's activity. No layout or power
  run has been made with the gates, so the clock trees under them, their
  timing and the measured power at either speed are still to come. The top's
  recorded figures in ``runs/signoff.csv`` (synthesized cells, power) will
  move with the change.
- A proof of the new tile netlist against release 1.3's RTL (rather than its
  own) was tried with the equivalence checker. The first try found
  ``acc_data`` differing from a state that no reset reaches, which led to the
  enable above. The second gave no answer within 30 minutes (92 compare points
  undecided). The top has no proof against its own RTL in this change.
