figure,change,cause
setup_slack_ns,-0.0856,"The worst path is still a symbol input (sym_data into u_input.data_q). Hold repair now pads it with eight buffers (294.5 ps) against five (210.7 ps), since the top is placed again on the restitched tile's views and its rebuilt tree asks more padding at the input registers against the port's zero minimum delay (hold buffers behind input ports 455 to 851)."
cell_area_um2,-115.4,"Hold buffers on scan paths fall from 1,852 to 171 and the top's placed cells from 34,588 to 33,659."
wire_length_um,-13273,"The chains' own wire falls from 33.3 to 22.6 mm, and fewer hold buffers are wired."
power_mw,-96.729,"A partial run counts no tile power, since a tile's run must say PASS to be counted, so the figure holds the SRAMs' estimate (63.55 mW) and the top's own cells (16.09 mW against 16.41 mW)."
