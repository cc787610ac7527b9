figure,change,cause
cell_area_um2,-281.3,"The top's placed cells fall from 34,588 to 32,218: hold buffers on scan paths from 1,852 to 134 with the stitch along the clock tree, all hold buffers from 3,422 to 1,201, and power recovery downsizes 3,401 data-path cells."
