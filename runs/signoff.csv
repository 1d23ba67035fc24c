name,figure,value
abe_tile,bench_block_cycles,2138
abe_tile,bench_block_cycles_max,2138
abe_tile,cell_area_um2,7668.69
abe_tile,core_area_um2,11145
abe_tile,die_area_um2,11605.8
abe_tile,excepted_endpoints,0
abe_tile,exceptions,4
abe_tile,hold_slack_ns,0.005029
abe_tile,period_ns,1.1764
abe_tile,power_mw,10.5571
abe_tile,setup_slack_ns,0.013898
abe_tile,synth_cells,54597
abe_tile,timed_endpoints,28278
abe_tile,wire_length_um,305143
abe_top,bench_block_cycles,2138
abe_top,bench_block_cycles_max,2138
abe_top,cell_area_um2,12448.4
abe_top,core_area_um2,169289
abe_top,die_area_um2,171149
abe_top,excepted_endpoints,288
abe_top,exceptions,16
abe_top,hold_slack_ns,-0.013614
abe_top,max_delays_ns,1.1764
abe_top,period_ns,1.1764
abe_top,power_mw,105.85
abe_top,setup_slack_ns,0.001321
abe_top,synth_cells,56448
abe_top,timed_endpoints,70084
abe_top,wire_length_um,1.60305e+06
