source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/abe_tile/settings.tcl
set_thread_count 4

read_platform_libs ss ff
read_db $build_dir/3_place_global.odb
set ::tile_scan_free 1
read_sdc_strict $flow_sdc
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
file mkdir $build_dir/reports
report_stage $build_dir/reports/place.rpt $netlist $design abe_dot_accumulator*

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
