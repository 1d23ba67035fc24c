source $::env(TOP_ROOT)/flow/common/libs.tcl
source $::env(TOP_ROOT)/flow/common/checks.tcl
set_thread_count $::env(TOP_THREADS)
set srams {fakeram_256x128 fakeram7_64x256 fakeram7_256x256}

# One corner a session, because with several loaded the fast view takes the slow
# corner's clock-to-output.
set corner $::env(TOP_CORNER)
read_platform_libs $corner
suppress_message STA 1140
foreach name $srams {
    read_liberty $lib_dir/$name.lib
}
read_liberty [dict get [list ss $::env(TILE_LIB_SS) tt $::env(TILE_LIB_TT) ff $::env(TILE_LIB_FF)] $corner]
read_db $::env(TOP_BUILD)/6_final.odb
read_spef $::env(TOP_BUILD)/6_final.spef

# the function constraints without driving cells and port delays, which
# write_timing_model would fold into every arc
set ::clock_tree_built 1
set ::top_timing_model 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set views $::env(TOP_BUILD)/views
file mkdir $views
write_timing_model -library_name abe_top_$corner -cell_name abe_top $views/abe_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/abe_top.lef
}
