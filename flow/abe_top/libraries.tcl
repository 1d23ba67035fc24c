source $::env(TOP_ROOT)/flow/common/libs.tcl
source $::env(TOP_ROOT)/flow/common/checks.tcl
set srams {fakeram_256x128 fakeram7_64x256 fakeram7_256x256}

# physical views
read_platform_lefs
foreach name $srams {
    read_lef $platform_dir/lef/$name.lef
}
read_lef $::env(TILE_LEF)

# timing views, slow and fast
# The fakeram models have one view, which then serves both corners.
read_platform_libs ss ff
suppress_message STA 1140
foreach {corner tile_lib} [list ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)] {
    foreach name $srams {
        read_liberty -corner $corner $lib_dir/$name.lib
    }
    read_liberty -corner $corner $tile_lib
}

# after linking: constraints with scan free, wire models, and the cells kept out of
# repair as in synthesis
proc read_flow_constraints {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    set ::top_scan_free 1
    read_sdc_strict $::env(TOP_SDC)
    set_platform_rc
}
