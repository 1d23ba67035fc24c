source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

read_platform_libs ss ff
read_db $build_dir/5_1_global_route.odb

# Fill and decap go in before the detailed router, so that it sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/antenna.rpt
write_db $build_dir/5_route.odb
