include = ["signoff/abe_tile.limits.toml", "signoff/abe_tile.sources.toml"]
design = "designs/abe_tile.json"

[files]
synth = "build/abe_tile/synth.v"
odb = "build/abe_tile/6_final.odb"
gds = "build/abe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_tile.shift.sdc"]

# port budgets of the tile, from the first full-size top placement
# Inputs come from top flops, so they arrive at least 3% of the period after the clock.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [3.0, 80.0]
output_pct = [0.0, 35.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
# In shift, inputs still come from top flops: 35.3 ps, the function mode's hold bound.
input_ns = [0.0353, 5.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# memories of the top, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
