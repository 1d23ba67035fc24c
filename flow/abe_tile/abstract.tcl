source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/abe_tile/settings.tcl
set_thread_count 4

# One corner a session, because with several loaded the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(TILE_CORNER)
read_platform_libs $corner
read_db $build_dir/3_place.odb

# the flow's constraints without driving cells, which write_timing_model would fold into every arc
set ::tile_scan_free 1
set ::tile_timing_model 1
read_sdc_strict $flow_sdc
set_platform_rc
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
