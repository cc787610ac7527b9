Long nets over the tiles
========================

Planned trees
-------------

Run: ``make long-nets`` on the routed top with planned trees in the channels
(``runs/planned-trees.rst``), work tree at 2416084. No top wire runs over a
tile. The 30 nets listed end on tile pins and count 0.0 um over them. The
buffer trees along the vertical channels that the last paragraph of Release
1.0 names now stand for the constants, the south band's single nets to each
tile, the upper tiles' ``acc_data`` and the step fan-out.

Release 1.1
-----------

Run: ``make long-nets`` on the routed top of the release run at f8e7899.
A routing obstruction on M6 and M7 over each tile keeps every top net off the
tiles, so none has any wire over one. The 30 nets that the listing still
shows are the wires into the tiles' pins, which end on the tiles' edges and
count 0.0 um over them. The clock tree has none either (``make clock-report``:
547.6 um over the tiles on release 1.0, 0.0 um on release 1.1). The nets that
crossed ``u_tile4`` now run up the channels on either side of it, and global
route found no overflow (M6 7.5% and M7 6.5% used outside the tiles).
Coupling on all the top's nets is judged in ``runs/crosstalk.rst``.

Release 1.0
-----------

Run: ``make long-nets`` on the routed top that the release run built
(12f38e9), timed at SS in func on the flow's
extraction. Each net is ranked by the routed length of its wires over a tile
(a wire counts by its centre line). Layers give the routed length on each.

The router's crosstalk cure is off at both levels (``tools/README.rst``). With
it on, it buffered every top net towards an edge rate of about 71 ps at SS
(the library allows 320 ps) and added 9,869 buffers, a quarter of them on
nets over the tiles and 2,081 on nets driven by scan flops. This listing shows
what those nets are.

The 15 longest of the 30 listed (``build/checks/long_nets/long_nets_SS.txt``)::

    net                                       over um   all um  layers                                       blocks                   driver                 fanout  slew ps  slack ps
    net441                                      176.6    209.6  M3 1, M4 6, M5 16, M6 91, M7 96              tile4                    BUFx5_ASAP7_75t_R           5     35.8       Inf
    net10824                                    176.1    209.4  M4 6, M5 6, M6 198                           tile6,tile5              BUFx10_ASAP7_75t_R          2     55.8     835.6
    clknet_2_0_0_clk                            176.1    207.4  M5 1, M6 198, M7 8                           tile5,tile6              BUFx16f_ASAP7_75t_L         2     47.7      57.6
    net4674                                     161.6    178.4  M2 1, M3 2, M4 1, M5 2, M6 98, M7 76         tile4                    BUFx6f_ASAP7_75t_R          2    100.7     493.7
    net4694                                     161.6    175.6  M3 1, M4 2, M5 1, M6 96, M7 74               tile4                    BUFx6f_ASAP7_75t_R          2    111.1     441.5
    net4514                                     160.7    175.5  M4 3, M5 4, M6 95, M7 73                     tile4                    BUFx16f_ASAP7_75t_R         2     59.1     357.7
    net10635                                    160.2    176.3  M4 1, M6 98, M7 76                           tile4                    BUFx6f_ASAP7_75t_R          2     83.5     478.5
    net4482                                     159.4    177.0  M2 1, M3 1, M4 2, M5 6, M6 97, M7 72         tile4                    BUFx6f_ASAP7_75t_R          2     89.9     494.9
    net4641                                     158.5    172.6  M5 2, M6 99, M7 71                           tile4                    BUFx12f_ASAP7_75t_L         2     64.2     500.1
    clknet_4_0__f_clk                           157.5    229.0  M4 1, M5 5, M6 112, M7 110                   tile4                    BUFx16f_ASAP7_75t_L         4     51.5     108.4
    net4184                                     157.1    167.1  M4 1, M5 2, M6 92, M7 71                     tile4                    BUFx6f_ASAP7_75t_R          2    109.4     423.6
    net10634                                    157.0    174.7  M3 1, M4 5, M5 4, M6 95, M7 71               tile4                    BUFx12f_ASAP7_75t_R         2     91.0     462.5
    net4270                                     155.5    164.4  M3 1, M4 1, M5 2, M6 93, M7 68               tile4                    BUFx6f_ASAP7_75t_R          2     76.9     491.5
    net4218                                     155.0    174.3  M2 1, M4 1, M5 6, M6 99, M7 67               tile4                    BUFx6f_ASAP7_75t_R          2     97.3     502.2
    net4305                                     152.9    170.4  M4 2, M5 1, M6 97, M7 70                     tile4                    BUFx6f_ASAP7_75t_R          2     85.6     428.1

Most are branches of the placement repair's buffer trees (``rebuffer*``,
``load_slew*``) with a driver in the band just south of ``u_tile4`` and two
loads near the north end of the vertical channels on either side of it. The
shortest way crosses the tile, so they run 90 to 100 um on M6 and 60 to 100
um on M7 over it, unbuffered. Two are branches of the core clock tree over ``u_tile4`` to
``u_tile6``. Over the 30 nets the worst load slew is 111 ps at SS, and the
worst data slack +108 ps (the clock nets' driver slacks aside).

What this leaves open:

- No coupled-noise analysis was run on these nets, or on any other. The
  project has no tool for it, and no sign-off limit judges it.
- The nets over the tiles run beside each other on M6 and M7 for up to 200
  um. The tiles' own signals stop at M5, so a top net couples to other top
  nets and to the top's M6 and M7 power straps over the tiles.
- The cause could be removed by building these trees along the vertical
  channels with planned repeater sites, or by a routing rule that keeps the
  top's signals over a tile to one layer with wider spacing. Neither was
  tried.

The listing fails when the parasitics leave a listed net unannotated
(``make long-nets-fail``, with nine nets in ten taken out of the extraction).
