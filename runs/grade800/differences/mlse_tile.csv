figure,change,cause
synth_cells,-1251,"The clock gates of ac10d37 replace the load-enable multiplexers of the tile's gated groups (constant shadows, expected metrics, cross terms, targets and the record register): synthesis gives 24,770 cells against 26,021, with 18 clock gates against one and the same 5,552 registers."
cell_area_um2,-104.6,"The enable multiplexers that the clock gates replace: the routed tile holds 4,370.8 um2 of cells in release 1.3's fixed core (58.9% of its rows)."
power_mw,-1.841,"The clock gates stop the clock of register groups that hold during workload: the tile's clock tree takes less and its registers' clock pins see 11.4% fewer edges before the change (make register-power)."
wire_length_um,-2384,"Fewer cells in the same core (26,697 placed against 27,977) shorten the routed wire."
