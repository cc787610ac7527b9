Scan stitching
==============

Runs: ``make tile-stitch top-stitch scan-sim-tile scan-sim-top`` at commit
b20a93c, then the top's constraints at the following commit.

Chains are stitched by location after detailed placement, in a serpentine over
bands of rows, with flops grouped by clock and each synchronizer's first stage
followed directly by its second.

======= ====== ========================= ================ ===============
level   chains own flops a chain         flops a chain    lockup latches
======= ====== ========================= ================ ===============
tile    4      1,388                     1,388            0
top     16     448 or 449                3,224 or 3,225   1 (chain 0)
======= ====== ========================= ================ ===============

The shift simulation (kit cell models, no delays) passes every chain at both
levels with no mismatch, and fails, as it must, when the expected length is
one flop too long (207 and 204 mismatches). The stitched tile netlist is
proved equal to its RTL with scan_en and test_mode at 0.

Timing at SS, ideal clock, before and after stitching:

======= ============== ============== ============== ===============
level   setup before   setup after    hold before    hold after
======= ============== ============== ============== ===============
tile    +91.7 ps       +83.0 ps       -6.7 ps        -8.0 ps
top     +79.1 ps       -175.8 ps      -6.4 ps        -6.4 ps
======= ============== ============== ============== ===============

The top's misses ran from the scan inputs, whose pins sit at the south-east
corner, through 625 ps of port budget and long wires to the first flop of
each chain::

    scan_in[*] -> first flop of the chain's top segment      -175.8
    u_tile3 -> scan_out[6]                                   -144.3

In func the scan enable is held at 0, so no SI value reaches a register and
the scan outputs carry nothing. A first fix put full false paths on the scan
ports; the sign-off command's early check then failed ``constrained``,
because chain 0 starts on reg_clk flops and the false path removed the bound
on that crossing. The scan ports now have no port budget in func but a bound
of one core period from or to the pin, with no hold check, and keep their
budget in shift. Setup at the top is then +39.4 ps and the early check passes.

Open: moving the scan pins to the middle of the south edge would remove most
of the 315 buffers that the chains added at the top.
