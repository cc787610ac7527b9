Top sign-off, third whole run
=============================

Run: ``signoff run signoff/mlse_top.toml -j 4 --record`` at commit 21c4960
(the routed top of commit 953f382), started after the tile's SIGNOFF PASS. The session
ended while the DRC deck was still running, so ``drc``, ``levels`` and
``record`` were not read, and no verdict line exists.

What was read, after 38 minutes::

    PASS  lock, size, structure, design, placement, crossings, lvs, power,
          parasitics, electrical, slack, corners, grid, constrained, clocks,
          exceptions, sdc, bench, coverage, routing, gatesim, macros, mutants
    OPEN  equiv, rtl   the 32 tile scan_in pins rewired by the scan stitch
    OPEN  ir           fail drop/VDD: 4.5147 % (at most 2.5), 31.6 mV at u_tile4
                       fail drop/VSS: 4.345 % (at most 2.5), 30.4 mV at u_south.u_acc_lag0.u_macro

Against the second run, the crossings now pass with their listed schemes, and
bench, coverage, mutants and gate-level runs pass on the twelve-run bench. The
misses are the pending rows' own: the top's static drop and the tiles'
stitched scan inputs. Not run to the end: DRC (clean on 314 of 1,568 windows
in the second run), and the level check against the tile's PASS.
