include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/final.def"
gds = "build/mlse_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]

# Port budgets of the tile, which are the project's own: every input is registered at its pin and
# every output leaves a flop, so 60% of the period is given to the top's side of each path.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
