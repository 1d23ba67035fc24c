# Band spread: thins out the band between the ring row and tile row 0 before the
# detailed route.
#
# In top-route-7 the detailed router brought the top from 69,038 violations to 158 in 17
# passes and then stalled: 154 of the 168 left after pass 16 lay in one 20 um window of
# the band (x 240 to 260 um, y 60 to 80 um), over ring 3 and the mouth of the channel
# beside it. After repair the band's rows there held cells over 84% to 97% of their area
# in 10 um bins (322 hold buffers and 120 wire repeaters in that window), while the
# channel rows beside and below it held 30% to 60%. The router works such a window alone
# in its late passes, one pass taking up to 14 minutes on one thread.
#
# Every standard cell of the band whose 10 um bin holds more than band_limit of its rows
# gets two sites of padding on each side, and the legaliser moves what no longer fits into
# the nearest free rows, mostly the ring channels below the band. Only the nets of moved
# cells are routed again, by the incremental global route, which accepts the overflow that
# the global route leaves to the detailed router as the other incremental routes do.
source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_2_global_repair.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set band_limit 0.75
set bin [dbu 10.0]
set band_bottom [lindex [instances_box [instances_of fakeram7_64x256]] 3]
set band_top [lindex [instances_box [instances_of abe_tile]] 1]
set y1 [dbu $band_bottom]
set y2 [dbu $band_top]

# row area and cell area of the band by 10 um bin
set row_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
    for {set b [expr {[$box xMin] / $bin}]} {$b <= ([$box xMax] - 1) / $bin} {incr b} {
        set x1 [expr {max([$box xMin], $b * $bin)}]
        set x2 [expr {min([$box xMax], ($b + 1) * $bin)}]
        dict incr row_area $b [expr {($x2 - $x1) * [$box dy]}]
    }
}
if {[dict size $row_area] == 0} {
    error "no rows found in the band between y $band_bottom and $band_top um"
}
set cell_area [dict create]
set band_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
    set b [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
    dict incr cell_area $b [expr {[$box getDX] * [$box getDY]}]
    dict lappend band_cells $b $inst
}

proc band_report {label} {
    global row_area cell_area band_limit
    set over 0
    set worst 0.0
    dict for {b area} $row_area {
        set density [expr {[dict exists $cell_area $b] ? double([dict get $cell_area $b]) / $area : 0.0}]
        if {$density > $band_limit} { incr over }
        set worst [expr {max($worst, $density)}]
    }
    puts [format "band %s: %d of %d bins over %.0f%%, densest %.0f%%" $label $over [dict size $row_area] \
        [expr {100 * $band_limit}] [expr {100 * $worst}]]
}
band_report "before spread"

set padded {}
dict for {b insts} $band_cells {
    if {![dict exists $row_area $b]} continue
    if {double([dict get $cell_area $b]) / [dict get $row_area $b] > $band_limit} {
        lappend padded {*}$insts
    }
}
puts "[llength $padded] band cells padded"

global_route -start_incremental
# set_placement_padding takes timing-graph instances; the legaliser's own call takes
# the database's.
foreach inst $padded {
    dpl::set_padding_inst $inst 2 2
}
detailed_placement -max_displacement {40 40}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_band.rpt

# the band after the spread
set cell_area [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
    set b [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
    dict incr cell_area $b [expr {[$box getDX] * [$box getDY]}]
}
band_report "after spread"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/5_2_band_spread.odb
