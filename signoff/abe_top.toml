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

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_job.status_toggle", "u_regs.start_request", "u_regs.u_status_mirror.status_seen"]
reason = "The START request and the status toggle and its acknowledgement are single bits that change once per handshake, each through a two-stage abe_sync in the receiving clock."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_regs.u_status_mirror.u_reset_sync.stage", "u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n is asynchronous to both clocks and is synchronized separately in clk for the core and in hclk for CORE_IN_RESET."

[[crossing]]
scheme = "qualified"
from = ["u_job.status_word"]
to = ["u_regs.u_status_mirror.core_ack", "u_regs.u_status_mirror.core_busy", "u_regs.u_status_mirror.core_done"]
reason = "The status word changes only while its toggle equals the acknowledgement from hclk, and the mirror loads it only when the synchronized toggle differs from status_seen, so it is held for the whole handshake. It is held still across a core reset too, because the mirror stays in reset until the core has cleared the word and its toggle, which the minimum rst_n pulse of the Paros-ABE interface specification (Clocks and resets) ensures."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_scale", "u_regs.cfg_qblocks", "u_regs.cfg_chunks"]
to = ["u_job.job_scale", "u_job.job_qblocks", "u_job.job_chunks"]
reason = "SCALE, QBLOCKS and CHUNKS are loaded into the job registers through a clock gate enabled by the synchronized START request, and the registers hold them from the write of START until the core acknowledges it."

# AHB-Lite inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[5]", "haddr[6]", "haddr[7]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "The registers decode haddr[4:2] only: haddr[31:5] is not decoded and haddr[1:0] is ignored on a word access, as the interface specification's Registers section gives. htrans[0] only tells a sequential transfer from a non-sequential one, which these registers treat alike, and hburst and hprot are ignored, as its Top ports table gives."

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
