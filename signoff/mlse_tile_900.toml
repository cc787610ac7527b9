include = "signoff/mlse_tile_900.limits.toml"
design = "designs/mlse_tile_900.json"

[files]
synth = "build/grade900/mlse_tile/synth.v"
def = "build/grade900/mlse_tile/final.def"
gds = "build/grade900/mlse_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile_900.sdc"]

# Port budgets of the tile, which are the project's own: every input is registered at its pin and
# every output leaves a flop, so 60% of the period is given to the top's side of each path.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The tile's bench runs it inside the top, whose memories are simulated by their models.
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The tile is fed where the top's M6 straps, 10.8 um apart, cross its M5 straps.
[power]
sources.VDD = [
    ["M5", 1.572, 5.4], ["M5", 1.572, 16.2], ["M5", 1.572, 27.0], ["M5", 1.572, 37.8], ["M5", 1.572, 48.6], ["M5", 1.572, 59.4], ["M5", 1.572, 70.2], ["M5", 1.572, 81.0],
    ["M5", 6.972, 5.4], ["M5", 6.972, 16.2], ["M5", 6.972, 27.0], ["M5", 6.972, 37.8], ["M5", 6.972, 48.6], ["M5", 6.972, 59.4], ["M5", 6.972, 70.2], ["M5", 6.972, 81.0],
    ["M5", 12.372, 5.4], ["M5", 12.372, 16.2], ["M5", 12.372, 27.0], ["M5", 12.372, 37.8], ["M5", 12.372, 48.6], ["M5", 12.372, 59.4], ["M5", 12.372, 70.2], ["M5", 12.372, 81.0],
    ["M5", 17.772, 5.4], ["M5", 17.772, 16.2], ["M5", 17.772, 27.0], ["M5", 17.772, 37.8], ["M5", 17.772, 48.6], ["M5", 17.772, 59.4], ["M5", 17.772, 70.2], ["M5", 17.772, 81.0],
    ["M5", 23.172, 5.4], ["M5", 23.172, 16.2], ["M5", 23.172, 27.0], ["M5", 23.172, 37.8], ["M5", 23.172, 48.6], ["M5", 23.172, 59.4], ["M5", 23.172, 70.2], ["M5", 23.172, 81.0],
    ["M5", 28.572, 5.4], ["M5", 28.572, 16.2], ["M5", 28.572, 27.0], ["M5", 28.572, 37.8], ["M5", 28.572, 48.6], ["M5", 28.572, 59.4], ["M5", 28.572, 70.2], ["M5", 28.572, 81.0],
    ["M5", 33.972, 5.4], ["M5", 33.972, 16.2], ["M5", 33.972, 27.0], ["M5", 33.972, 37.8], ["M5", 33.972, 48.6], ["M5", 33.972, 59.4], ["M5", 33.972, 70.2], ["M5", 33.972, 81.0],
    ["M5", 39.372, 5.4], ["M5", 39.372, 16.2], ["M5", 39.372, 27.0], ["M5", 39.372, 37.8], ["M5", 39.372, 48.6], ["M5", 39.372, 59.4], ["M5", 39.372, 70.2], ["M5", 39.372, 81.0],
    ["M5", 44.772, 5.4], ["M5", 44.772, 16.2], ["M5", 44.772, 27.0], ["M5", 44.772, 37.8], ["M5", 44.772, 48.6], ["M5", 44.772, 59.4], ["M5", 44.772, 70.2], ["M5", 44.772, 81.0],
    ["M5", 50.172, 5.4], ["M5", 50.172, 16.2], ["M5", 50.172, 27.0], ["M5", 50.172, 37.8], ["M5", 50.172, 48.6], ["M5", 50.172, 59.4], ["M5", 50.172, 70.2], ["M5", 50.172, 81.0],
    ["M5", 55.572, 5.4], ["M5", 55.572, 16.2], ["M5", 55.572, 27.0], ["M5", 55.572, 37.8], ["M5", 55.572, 48.6], ["M5", 55.572, 59.4], ["M5", 55.572, 70.2], ["M5", 55.572, 81.0],
    ["M5", 60.972, 5.4], ["M5", 60.972, 16.2], ["M5", 60.972, 27.0], ["M5", 60.972, 37.8], ["M5", 60.972, 48.6], ["M5", 60.972, 59.4], ["M5", 60.972, 70.2], ["M5", 60.972, 81.0],
    ["M5", 66.372, 5.4], ["M5", 66.372, 16.2], ["M5", 66.372, 27.0], ["M5", 66.372, 37.8], ["M5", 66.372, 48.6], ["M5", 66.372, 59.4], ["M5", 66.372, 70.2], ["M5", 66.372, 81.0],
    ["M5", 71.772, 5.4], ["M5", 71.772, 16.2], ["M5", 71.772, 27.0], ["M5", 71.772, 37.8], ["M5", 71.772, 48.6], ["M5", 71.772, 59.4], ["M5", 71.772, 70.2], ["M5", 71.772, 81.0],
    ["M5", 77.172, 5.4], ["M5", 77.172, 16.2], ["M5", 77.172, 27.0], ["M5", 77.172, 37.8], ["M5", 77.172, 48.6], ["M5", 77.172, 59.4], ["M5", 77.172, 70.2], ["M5", 77.172, 81.0],
    ["M5", 82.572, 5.4], ["M5", 82.572, 16.2], ["M5", 82.572, 27.0], ["M5", 82.572, 37.8], ["M5", 82.572, 48.6], ["M5", 82.572, 59.4], ["M5", 82.572, 70.2], ["M5", 82.572, 81.0],
]
sources.VSS = [
    ["M5", 1.380, 5.4], ["M5", 1.380, 16.2], ["M5", 1.380, 27.0], ["M5", 1.380, 37.8], ["M5", 1.380, 48.6], ["M5", 1.380, 59.4], ["M5", 1.380, 70.2], ["M5", 1.380, 81.0],
    ["M5", 6.780, 5.4], ["M5", 6.780, 16.2], ["M5", 6.780, 27.0], ["M5", 6.780, 37.8], ["M5", 6.780, 48.6], ["M5", 6.780, 59.4], ["M5", 6.780, 70.2], ["M5", 6.780, 81.0],
    ["M5", 12.180, 5.4], ["M5", 12.180, 16.2], ["M5", 12.180, 27.0], ["M5", 12.180, 37.8], ["M5", 12.180, 48.6], ["M5", 12.180, 59.4], ["M5", 12.180, 70.2], ["M5", 12.180, 81.0],
    ["M5", 17.580, 5.4], ["M5", 17.580, 16.2], ["M5", 17.580, 27.0], ["M5", 17.580, 37.8], ["M5", 17.580, 48.6], ["M5", 17.580, 59.4], ["M5", 17.580, 70.2], ["M5", 17.580, 81.0],
    ["M5", 22.980, 5.4], ["M5", 22.980, 16.2], ["M5", 22.980, 27.0], ["M5", 22.980, 37.8], ["M5", 22.980, 48.6], ["M5", 22.980, 59.4], ["M5", 22.980, 70.2], ["M5", 22.980, 81.0],
    ["M5", 28.380, 5.4], ["M5", 28.380, 16.2], ["M5", 28.380, 27.0], ["M5", 28.380, 37.8], ["M5", 28.380, 48.6], ["M5", 28.380, 59.4], ["M5", 28.380, 70.2], ["M5", 28.380, 81.0],
    ["M5", 33.780, 5.4], ["M5", 33.780, 16.2], ["M5", 33.780, 27.0], ["M5", 33.780, 37.8], ["M5", 33.780, 48.6], ["M5", 33.780, 59.4], ["M5", 33.780, 70.2], ["M5", 33.780, 81.0],
    ["M5", 39.180, 5.4], ["M5", 39.180, 16.2], ["M5", 39.180, 27.0], ["M5", 39.180, 37.8], ["M5", 39.180, 48.6], ["M5", 39.180, 59.4], ["M5", 39.180, 70.2], ["M5", 39.180, 81.0],
    ["M5", 44.580, 5.4], ["M5", 44.580, 16.2], ["M5", 44.580, 27.0], ["M5", 44.580, 37.8], ["M5", 44.580, 48.6], ["M5", 44.580, 59.4], ["M5", 44.580, 70.2], ["M5", 44.580, 81.0],
    ["M5", 49.980, 5.4], ["M5", 49.980, 16.2], ["M5", 49.980, 27.0], ["M5", 49.980, 37.8], ["M5", 49.980, 48.6], ["M5", 49.980, 59.4], ["M5", 49.980, 70.2], ["M5", 49.980, 81.0],
    ["M5", 55.380, 5.4], ["M5", 55.380, 16.2], ["M5", 55.380, 27.0], ["M5", 55.380, 37.8], ["M5", 55.380, 48.6], ["M5", 55.380, 59.4], ["M5", 55.380, 70.2], ["M5", 55.380, 81.0],
    ["M5", 60.780, 5.4], ["M5", 60.780, 16.2], ["M5", 60.780, 27.0], ["M5", 60.780, 37.8], ["M5", 60.780, 48.6], ["M5", 60.780, 59.4], ["M5", 60.780, 70.2], ["M5", 60.780, 81.0],
    ["M5", 66.180, 5.4], ["M5", 66.180, 16.2], ["M5", 66.180, 27.0], ["M5", 66.180, 37.8], ["M5", 66.180, 48.6], ["M5", 66.180, 59.4], ["M5", 66.180, 70.2], ["M5", 66.180, 81.0],
    ["M5", 71.580, 5.4], ["M5", 71.580, 16.2], ["M5", 71.580, 27.0], ["M5", 71.580, 37.8], ["M5", 71.580, 48.6], ["M5", 71.580, 59.4], ["M5", 71.580, 70.2], ["M5", 71.580, 81.0],
    ["M5", 76.980, 5.4], ["M5", 76.980, 16.2], ["M5", 76.980, 27.0], ["M5", 76.980, 37.8], ["M5", 76.980, 48.6], ["M5", 76.980, 59.4], ["M5", 76.980, 70.2], ["M5", 76.980, 81.0],
    ["M5", 82.380, 5.4], ["M5", 82.380, 16.2], ["M5", 82.380, 27.0], ["M5", 82.380, 37.8], ["M5", 82.380, 48.6], ["M5", 82.380, 59.4], ["M5", 82.380, 70.2], ["M5", 82.380, 81.0],
]
