figure,change,cause
synth_cells,-4675,"The clock gates of ac10d37 replace the load-enable multiplexers of the top's gated groups (lane holds, symbol buffer captures, input and output store entries, table words, second serializers, constant generator, statistics record, reorder captures): synthesis gives 18,198 cells against 22,873, with 53 clock gates against 21."
cell_area_um2,-457.5,"The enable multiplexers that the clock gates replace: the top holds 4,423.0 um2 of cells (25,154 placed against 29,260)."
power_mw,-19.00,"The clock gates stop the clock of register groups that hold during workload: the eight tiles take 81.4 mW against 96.2 mW and the top's own cells 11.7 mW against 16.0 mW; the SRAMs' 63.6 mW are unchanged."
wire_length_um,-16175,"Fewer cells in the same core, and the step tree's root fixed at the south corridor's crossing of the channel between the tile rows instead of placed beside the step logic (0e3d6a8)."
