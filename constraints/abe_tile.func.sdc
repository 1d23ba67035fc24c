# core clock
create_clock -name clk -period 1176.4 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift off and clock gates on their own enables in function
if {![info exists ::tile_scan_free] || !$::tile_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# The implementation flow sets tile_scan_free to 1 before sourcing this file, so that
# both stay free there and the shift paths through SI get hold repair with the rest.
# Paths from the two ports then run at the shift clock, which is more than eight core
# cycles, so setup is relaxed to eight cycles and hold stays at the launch edge.
if {[info exists ::tile_scan_free] && $::tile_scan_free} {
    set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
}

# port environment
# Timing models are written with tile_timing_model set to 1, because write_timing_model
# would otherwise fold the driving buffer into every arc from the clock port.
if {![info exists ::tile_timing_model] || !$::tile_timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# From the top's first full-size placement: the broadcast reaches the far tile's pins
# 937 ps after the clock (80% of the period), and a return pin needs about 330 ps to
# its ring flop including setup, which leaves the tile 35% of the period as output delay.
# rst comes from the top's synchronizer and is timed like data. Every input reaches
# the tile at least 3% of the period after the mean arrival, because it comes from a top
# flop and its repeaters. The top holds that bound, since its hold checks use the tile's
# own hold arcs, and without it the hold buffers on the inputs break their setup.
# Timing models are written without port delays too, which write_timing_model would
# subtract from the clock-to-output arcs.
if {![info exists ::tile_timing_model] || !$::tile_timing_model} {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
    set input_budget [expr {0.80 * 1176.4}]
    set input_hold [expr {0.03 * 1176.4}]
    set output_budget [expr {0.35 * 1176.4}]
    set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
    set_input_delay {*}$outside -min $input_hold [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $output_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
