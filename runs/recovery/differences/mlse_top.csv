figure,change,cause
cell_area_um2,-393.8,"The top's placed cells fall from 34,588 to 29,260: hold buffers on scan paths from 1,852 to 114 with the stitch along the clock tree, all hold buffers from 3,422 to 1,273, the planned trees' 878 buffers take the place of placement repair, whose three classes fall from 6,279 to 2,312, and power recovery downsizes 1,833 data-path cells."
setup_slack_ns,-0.0660,"The worst path moves from rst_n under its max_delay to the symbol inputs (sym_data[100] into u_input.data_q[100]): the path carries five hold buffers and the 25 ps input pad, 270 ps at SS, and its capture register is clocked 60 ps ahead of the register that the input budget counts from; +62.6 ps stays above the +25 ps floor."
wire_length_um,12753,"The planned trees carry the constants, the tiles' acc_data and the scan enable through fixed repeater sites in the vertical channels and corridors instead of the shortest paths that placement repair buffered: global routing reads 623,551 um against 605,658 um for the same flow without them (3b2f467)."
