source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

read_platform_libs ss ff
read_db $build_dir/4_cts.odb
set ::tile_scan_free 1
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The tree builder gives its nets double spacing. In the dQ register file, whose 64
# word clock gates sit among rows of flops, that rule left most of the router's last
# violations along the gates' clock nets in run tile-route-2, so the file's clock nets
# are routed with default spacing. They are short local nets inside the file.
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match "*u_dq_file*" [$net getName]]} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
    }
}
puts "double spacing taken off $ndr_cleared clock nets of the dQ register file"

# global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build_dir/reports/global_route.rpt $netlist $design abe_dot_accumulator*

# repair on routed wire estimates
# Slew and capacitance keep a margin against the sign-off extraction, which read slew
# up to 15% over the global route's estimate inside the dQ register file (tile-signoff-3).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build_dir/reports/global_route_repair.rpt $netlist $design abe_dot_accumulator*
check_antennas -report_file $build_dir/reports/antenna_global.rpt
write_db $build_dir/5_1_global_route.odb
write_guides $build_dir/route.guide
