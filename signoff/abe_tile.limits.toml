kind = "block"
kit = "asap7"
# planned cells, from the first synthesis at LANES 2
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# die outline at RTL freeze, 107.73 um square at 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11606
