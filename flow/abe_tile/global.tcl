source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/abe_tile/settings.tcl
set_thread_count 4

read_platform_libs ss ff
read_db $build_dir/2_3_scan.odb
set ::tile_scan_free 1
read_sdc_strict $flow_sdc
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# macros are fixed before placement
check_macros

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
scan_stitch scan_in scan_out $chain_limit $build_dir/scan_chains.txt

# stop on an unconstrained endpoint or an open supply
check_constrained
check_supplies {VDD VSS} unplaced

write_db $build_dir/3_place_global.odb
