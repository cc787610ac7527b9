figure,change,cause
setup_slack_ns,-0.0503,"The worst path is now rst_n into its reset logic under the port's max_delay (+78.3 ps, +149.5 ps in the baseline), whose repair buffer chain the rebuilt top places longer; the symbol inputs follow at +84.3 ps with longer hold chains, as in the scan step."
cell_area_um2,-144.1,"Hold buffers on scan paths fall from 1,852 to the scan step's count and power recovery downsizes 3,144 top cells."
wire_length_um,-12133,"The scan chains' own wire falls by about a third with the stitch along the clock tree's branches."
power_mw,-96.577,"A partial run counts no tile power, since a tile's run must say PASS to be counted, so the figure holds the SRAMs' estimate (63.55 mW) and the top's own cells (16.24 mW against 16.41 mW)."
