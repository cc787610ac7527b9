include = "signoff/mlse_top.limits.toml"
design = "design.json"

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/final.def"
gds = "build/mlse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
lib = { slow = "build/mlse_tile/mlse_tile_SS.lib", typical = "build/mlse_tile/mlse_tile_TT.lib", fast = "build/mlse_tile/mlse_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0_0"]
reason = "lockup latch where scan chain 0 passes from reg_clk flops to clk flops"
