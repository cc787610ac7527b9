kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's SRAM power for IR analysis, scaled from 800 MHz to the grade's clock.
[power]
macro_mw.fakeram_256x128 = 4.51
macro_mw.fakeram_256x64 = 2.82
macro_mw.fakeram7_64x256 = 2.26
macro_mw.fakeram7_128x64 = 1.69

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_decisions_per_cycle"
min = 8.0

# The 800 MHz grade's die, so that the chip places either grade in one footprint.
[[goal]]
figure = "die_area_um2"
max = 153400.0
