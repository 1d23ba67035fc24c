source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

# One corner a session, because with several loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(TILE_CORNER)
read_platform_libs $corner

# Besides the hand-off views of the routed tile, early views come from the global route
# with estimated wires, so that the top's clock tree and routing can start before the
# tile's detailed route ends, and placed views with ideal clocks let CI check the top's
# constraints early.
set source final
if {[info exists ::env(TILE_VIEWS_SOURCE)]} {
    set source $::env(TILE_VIEWS_SOURCE)
}
switch $source {
    placed {
        read_db $build_dir/3_place.odb
        set_platform_rc
        set views $build_dir/abstract_placed
    }
    early {
        read_db $build_dir/5_1_global_route.odb
        set_platform_rc
        set views $build_dir/abstract_early
    }
    final {
        read_db $build_dir/6_final.odb
        read_spef $build_dir/6_final.spef
        set views $build_dir/abstract
    }
    default {
        error "unknown view source $source"
    }
}

# The constraints are read without driving cells and port delays, which
# write_timing_model would fold into every arc.
set ::tile_scan_free 1
set ::clock_tree_built [expr {$source ne "placed"}]
set ::tile_timing_model 1
read_sdc_strict $flow_sdc
switch $source {
    placed {
        estimate_parasitics -placement
    }
    early {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    final {
        set_propagated_clock [all_clocks]
    }
}

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
