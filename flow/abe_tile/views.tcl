source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

# One corner a session, because with several loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(TILE_CORNER)
read_platform_libs $corner

# The early views come from the global route with estimated wires, so that the top's
# clock tree and routing can start before the tile's detailed route ends.
set early [expr {[info exists ::env(TILE_VIEWS_EARLY)] && $::env(TILE_VIEWS_EARLY)}]
if {$early} {
    read_db $build_dir/5_1_global_route.odb
    set_platform_rc
    set views $build_dir/abstract_early
} else {
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    set views $build_dir/abstract
}

# The constraints are read without driving cells and port delays, which
# write_timing_model would fold into every arc.
set ::tile_scan_free 1
set ::clock_tree_built 1
set ::tile_timing_model 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
if {$early} {
    estimate_parasitics -global_routing
}

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
