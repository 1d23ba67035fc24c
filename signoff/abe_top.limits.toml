kind = "block"
kit = "asap7"
# planned cells, from the first synthesis at LANES 2
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power for ir analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 6.0

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# fabric clock, 400 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# stream inputs
[[timing.port]]
name = ["in_valid", "in_data*", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.47]

# stream outputs
[[timing.port]]
name = ["in_ready", "out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.53]

# ahb-lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# other ports, and every port in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# cycles from one query block's row load to the next
[[goal]]
figure = "bench_block_cycles"
max = 2150

# die outline at RTL freeze, 555.066 x 308.340 um at 1.8:1
[[goal]]
figure = "die_area_um2"
max = 171150
