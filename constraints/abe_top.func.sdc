# core clock, 850 MHz
create_clock -name clk -period 1176.4 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, 400 MHz
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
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
# clk and hclk are asynchronous. Every crossing is a toggle or request into a two-flop
# synchronizer, or a configuration or status word that such a toggle qualifies, so each
# direction is bounded to one core period without latency and its hold check is dropped.
set_max_delay 1176.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# core reset
# rst_n is asynchronous and only enters the two-flop synchronizers in clk and in hclk
# (CORE_IN_RESET), so it is bounded to one core period and has no hold check.
set_max_delay 1176.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# function mode
# Scan shift is off and every clock gate follows its own enable. The implementation flow
# sets top_scan_free to 1 before reading this file, so that both inputs stay free there
# and the stitched shift paths get hold repair with the rest.
if {![info exists ::top_scan_free] || !$::top_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Only shift uses scan_en and test_mode, at 100 MHz, and the tile's own scan_en tree
    # needs 1.3 ns of setup, so the flow leaves their setup to the shift constraints and
    # keeps their hold.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# port environment
# Timing models are written with top_timing_model set to 1, because write_timing_model
# would fold the driving buffer and the port delays into its arcs.
if {![info exists ::top_timing_model] || !$::top_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

if {![info exists ::top_timing_model] || !$::top_timing_model} {
    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]

    # streams
    set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
    set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
    set_input_delay {*}$core -max 470 $stream_inputs
    set_input_delay {*}$core -min 0 $stream_inputs
    set_output_delay {*}$core -max 530 $stream_outputs
    set_output_delay {*}$core -min 0 $stream_outputs

    # ahb-lite
    set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
    set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
    set_input_delay {*}$fabric -max 1100 $ahb_inputs
    set_input_delay {*}$fabric -min 0 $ahb_inputs
    set_output_delay {*}$fabric -max 1100 $ahb_outputs
    set_output_delay {*}$fabric -min 0 $ahb_outputs

    # test ports, half of their clock's period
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
    set core_half [expr {0.5 * 1176.4}]
    set fabric_half [expr {0.5 * 2500}]
    set_input_delay {*}$core -max $core_half [concat $core_scan_in $test_inputs]
    set_input_delay {*}$core -min 0 [concat $core_scan_in $test_inputs]
    set_output_delay {*}$core -max $core_half $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set_input_delay {*}$fabric -max $fabric_half $fabric_scan_in
    set_input_delay {*}$fabric -min 0 $fabric_scan_in
    set_output_delay {*}$fabric -max $fabric_half $fabric_scan_out
    set_output_delay {*}$fabric -min 0 $fabric_scan_out
    set_input_delay {*}$fabric -max $fabric_half -add_delay $test_inputs
    set_input_delay {*}$fabric -min 0 -add_delay $test_inputs
}
