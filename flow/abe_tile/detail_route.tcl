source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

read_platform_libs ss ff
read_db $build_dir/5_1_global_route.odb

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# The router is held to ten passes of its search, which bounds the stage to about
# three and a half hours on twelve threads, and keeps the violations that are left.
# Held to six in run tile-route-2 it left 27,386, 6,706, 6,163, 991, 523 and 279
# violations after each pass (27, 37, 34, 27, 16 and 12 minutes), all of the last in
# the dQ register file. It stops on its own once no violation is left.
set route_passes 9
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log \
    -droute_end_iter $route_passes -verbose 1
# Fillers go in after the router, as the platform's own flow does. Placed before it, with
# the decaps, they stalled the tile's detailed route at 5,800 violations after three
# passes of 40 minutes. Decaps are left out, since after routing they can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $build_dir/reports/antenna.rpt
write_db $build_dir/5_route.odb
