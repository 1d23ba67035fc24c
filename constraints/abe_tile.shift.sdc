# scan shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift: every flop takes SI, and test_mode holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
# tile_timing_model leaves the driving cells out of timing models, as in function.
if {![info exists ::tile_timing_model] || !$::tile_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, half the period on every port
# Inputs come from top flops in shift as in function, so they reach the tile at least
# the function mode's 35.3 ps (3% of the core period) after the mean arrival; the
# bound is absolute, since it rests on the top flop's clock-to-output delay and not on
# the period.
# Timing models are written without port delays too, which write_timing_model would
# subtract from the clock-to-output arcs.
if {![info exists ::tile_timing_model] || !$::tile_timing_model} {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
    set port_budget [expr {0.5 * 10000}]
    set input_hold [expr {0.03 * 1176.4}]
    set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
    set_input_delay {*}$outside -min $input_hold [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $port_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
