Flat timing and layout limits on the routed layouts
===================================================

Run: ``make own-checks CHECK_STAGE=final`` in the release run at commit
12f38e9, on the routed tile and top and the parasitics that the sign-off
command extracted for each level. The top is linked flat with the eight tile
copies, each with the tile's parasitics under its own path, and the clocks
are propagated through both trees. Func mode, 40 s a corner.

========================= =========== ===================================================================
path group                slack (ps)  worst path
========================= =========== ===================================================================
setup at SS, all          +55.4       ``rst_n`` -> ``_25821_/A2``
setup at SS, into tiles   +252.4      ``u_south.u_cst_bus.cst_i[22]`` -> ``u_tile3/constants_i[22]``
setup at SS, out of tiles +360.0      ``u_tile2/acc_valid`` -> ``u_south.u_stats_capture.lag0_data[18]``
hold at FF, all           +8.7        inside each tile, ``held_start`` to a shadow register's scan input
hold at FF, into tiles    +52.3       ``rst_tile[3]`` -> ``u_tile3/reset``
hold at FF, out of tiles  +37.2       ``u_tile3/dec[2]`` -> ``g_collect[3].u_collect.dec_q[2]``
========================= =========== ===================================================================

The ten worst hold endpoints at FF, flat::

    8.7 ps  u_tile1/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile1/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile5/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile5/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile3/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile3/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile4/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile4/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile2/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile2/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile7/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile7/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile0/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile0/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    8.7 ps  u_tile6/g_pair[1].u_pair.u_postfilter.held_start$_DFF_P_/QN -> u_tile6/g_pair[1].u_pair.u_constants.shadow_i[110]$_DFFE_PP_/SI
    9.1 ps  g_lane[3].u_lane.sym_b[12]$_DFF_P_/QN -> g_lane[7].u_lane.sym_b[10]$_DFF_P_/SI
    9.7 ps  u_tile4/g_pair[1].u_pair.u_engine_q.u_acs.metric[34]$_DFF_P_/QN -> u_tile4/g_pair[1].u_pair.u_engine_q.u_acs.metric[33]$_DFF_P_/SI

The eight worst are one path repeated in the eight copies, inside the tile
(+8.7 ps alone too), so the top's tree costs no hold inside the tiles. The
boundary holds by 52.3 ps into the tiles and 37.2 ps out of them, so tapping
the tiles' clock pins ahead of the top's registers by the tile's insertion
delay works as the plan intended.

The ten worst setup endpoints at SS, flat::

    55.4 ps  rst_n -> _25821_/A2
    55.4 ps  rst_n -> _25821_/A3
    69.7 ps  u_south.u_solver.sum_r0[0]$_DFFE_PP_/QN -> u_south.u_solver.sum_r0[31]$_DFFE_PP_/D
    71.7 ps  u_south.u_stats_ctrl.record[32]$_DFFE_PP_/QN -> u_south.u_solver.lag0_pair[31]$_DFFE_PP_/D
    87.7 ps  sym_data[74] -> u_input.data_q[74]$_DFF_P_/D
    88.2 ps  sym_data[64] -> u_input.data_q[64]$_DFF_P_/D
    88.3 ps  sym_data[54] -> u_input.data_q[54]$_DFF_P_/D
    88.6 ps  sym_data[23] -> u_input.data_q[23]$_DFF_P_/D
    89.0 ps  sym_data[0] -> u_input.data_q[0]$_DFF_P_/D
    89.1 ps  sym_data[15] -> u_input.data_q[15]$_DFF_P_/D

The flat worst setup (+55.4 ps, from the ``rst_n`` input under its
``set_max_delay``) is better than the top's own sign-off figure (+43.8 ps)
because the flat run sees the tiles' real clock arrivals instead of their
timing views.

Layout limits (``make layout-limits``): tile utilization 60.4% of the rows
(target 58% +- 4), SLVT 2.0% of the tile's cells and 0.6% of the top's (limit
25%), channels between the tiles 10.80 to 10.81 um, 12 of 12 memories facing
their logic, every flop a scan flop at both levels.

Four-state run (``make four-state``): every control output known from 3
cycles after each reset, from an unknown start, after a core reset alone and
after a register-port reset alone.

The loop report is in ``runs/loop-report.rst``.
