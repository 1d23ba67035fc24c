source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

read_platform_libs ss ff
read_db $build_dir/3_place.odb
set ::tile_scan_free 1
read_sdc_strict $flow_sdc
set_platform_rc
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# setup, then hold at the fast corner
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
file mkdir $build_dir/reports
report_stage $build_dir/reports/cts.rpt $netlist $design abe_dot_accumulator*
write_db $build_dir/4_cts.odb
