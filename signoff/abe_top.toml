include = "signoff/abe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/abe_top/synth/abe_top.v"
odb = "build/abe_top/6_final.odb"
gds = "build/abe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_top.shift.sdc"]

# hardened tile
[[macro]]
name = "abe_tile"
lef = "build/abe_tile/abstract/abe_tile.lef"
gds = "build/abe_tile/6_final.gds"
lib = { slow = "build/abe_tile/abstract/abe_tile_ss.lib", typical = "build/abe_tile/abstract/abe_tile_tt.lib", fast = "build/abe_tile/abstract/abe_tile_ff.lib" }

# memories, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
