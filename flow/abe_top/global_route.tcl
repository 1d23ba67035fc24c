source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/5_1_global_route.odb

# repair on routed wire estimates
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair is held to 5% more buffers here, so that it cannot crowd the routes.
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 5} message]} {
    puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
write_db $::env(TOP_BUILD)/5_2_global_repair.odb
write_guides $::env(TOP_BUILD)/route.guide
