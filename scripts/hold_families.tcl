# Hold endpoints at FF by class: the endpoint's register family and pin, and its startpoint's
# family, with the count and the worst slack of each, on a database named by ANA_DB, timed
# with placement parasitics, or with the global route's and the resistance of layer_rc.tcl
# when ANA_ESTIMATE is global_routing. Run with the top flow's environment (see flow/top.mk):
#   ANA_DB=build/abe_top/4_1_tree.odb TOP_FLOW=flow/abe_top ... openroad -exit scripts/hold_families.tcl
source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
read_db $::env(ANA_DB)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(ANA_ESTIMATE)] && $::env(ANA_ESTIMATE) eq "global_routing"} {
    source $::env(TOP_FLOW)/layer_rc.tcl
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
}
set counts {}
set worst {}
set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    regsub {\[[0-9]+\]} $pin {} fam
    regsub {\$_.*?/} $fam {/} fam
    regsub {\[[0-9]+\]} $fam {} fam
    regsub {g_ring\[[0-9]\]} $fam {g_ring[*]} fam
    regsub {g_ring\\\[[0-9]\\\]} $fam {g_ring[*]} fam
    regsub {g_tile\[[0-9]\]} $start {g_tile[*]} sfam
    regsub {\[[0-9]+\].*$} $sfam {} sfam
    regsub {\$_.*$} $sfam {} sfam
    regsub {g_ring\[[0-9]\]} $sfam {g_ring[*]} sfam
    set key "$fam <- $sfam"
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
set rows {}
dict for {key n} $counts {
    lappend rows [list $n [dict get $worst $key] $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "HOLD %5d %7.1f %s" {*}$row]
}
puts "HOLD total [llength $ends]"
