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

# hardened tile, by the views of the routed tile unless CI's early check names others
[vars]
tile_views = "build/abe_tile/abstract"

[[macro]]
name = "abe_tile"
lef = "$tile_views/abe_tile.lef"
gds = "build/abe_tile/6_final.gds"
lib = { slow = "$tile_views/abe_tile_ss.lib", typical = "$tile_views/abe_tile_tt.lib", fast = "$tile_views/abe_tile_ff.lib" }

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

# coverage exclusions
[[coverage.exclude]]
module = "abe_accumulator"
text = ["if (serve & (queue_count == 2'd2)) begin"]
reason = "At LANES 2 the tree reads and writes the accumulator macros only on alternate cycles of its four-cycle grid, so they are never busy in two cycles running, and the drain asks at most every other cycle. The queue therefore never holds two requests. The second entry serves LANES 4, where the write stage puts writes next to reads. The text names both arms of the if, and the else arm is reached."

[[coverage.exclude]]
module = "abe_accumulator"
text = ["always_ff @(posedge tail_clk) begin"]
reason = "The tail entry loads only when a drain request arrives while an earlier one waits behind the tree, which needs the macros busy in two cycles running. At LANES 2 that never happens, as the exclusion of the head entry explains."

[[coverage.exclude]]
module = "abe_drain"
text = ["if (issue) begin"]
reason = "The position registers are clocked only on rst, job_start, dq_done, drain_go or issue, and dq_done and drain_go both imply issue. The block therefore runs with issue low only when scan_en or test_mode opens the gate, and both are 0 in function. The text names both arms of the if, and the if arm is reached."
