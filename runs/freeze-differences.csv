figure,change,cause
excepted_endpoints,2,"The FREEZE register takes the written bit and the address that the register domain holds, so its D pin is one more endpoint under the register port's crossing exceptions, counted once for setup and once for hold."
timed_endpoints,204,"The ECO adds 51 scan flops, each with two timed data pins (D and SI) in each of the two modes (func and shift)."
synth_cells,249,"The patched RTL adds the FREEZE register, the computed and written target registers with HELD, the written bit of the register port and their load and read-data logic; the netlist that equivalence compares is that RTL resynthesized."
cell_area_um2,48.43,"The ECO adds 378 cells (its logic of 369 cells and 9 repair buffers) in free sites and removes, moves or resizes none."
wire_length_um,4476,"The ECO routes its new nets and reroutes the nets whose pins changed, 739 nets in all."
