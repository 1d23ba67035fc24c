# scan shift clocks, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a single typical view, so their own arcs get 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# clock domain crossings
# The scan flops keep their setup and hold arcs on D while shifting, so the paths between
# clk and hclk are bounded exactly as in function, one core period without latency and
# no hold check.
set_max_delay 1176.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# core reset
# rst_n is asynchronous and only enters the two-flop synchronizers in clk and in hclk,
# so it is bounded to one core period and has no hold check.
set_max_delay 1176.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# shift mode
# Every scan flop takes SI, and test_mode holds every clock gate open and every SRAM disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set half [expr {0.5 * 10000}]

# streams
set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$core -max $half $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $half $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ahb-lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max $half $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $half $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# test ports
# The last chain holds the hclk flops and every other chain, the tiles' included, holds
# clk flops. scan_en and test_mode reach both domains, so they are timed against both clocks.
set hclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in [get_ports "scan_in\[$hclk_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$hclk_chain\]"]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $half [concat $core_scan_in $test_inputs]
set_input_delay {*}$core -min 0 [concat $core_scan_in $test_inputs]
set_output_delay {*}$core -max $half $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $half $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max $half $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
set_input_delay {*}$fabric -max $half -add_delay $test_inputs
set_input_delay {*}$fabric -min 0 -add_delay $test_inputs
