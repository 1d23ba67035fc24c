source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_2_global_repair.odb
set reports $::env(TOP_BUILD)/reports

# Fill and decap go in before the detailed router, so that it sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.rpt
write_db $::env(TOP_BUILD)/5_route.odb
