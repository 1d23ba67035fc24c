source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/stitch.tcl
source $::env(TOP_FLOW)/query.tcl
read_db $::env(TOP_BUILD)/3_2_scan_stitch.odb
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# scan enable tree, port buffers, then electrical repair and legalisation
build_fanout_tree [[[ord::get_db_block] findBTerm scan_en] getNet] BUFx4f_ASAP7_75t_R 24
buffer_ports -inputs -outputs
set_max_fanout 24 [current_design]
# The tile's views give its pins no slew limit, so the library's is set on every pin
# to make repair put repeaters on the long wires that reach the tiles.
set_max_transition 320 [current_design]
estimate_parasitics -placement
# Repeaters go in every 150 um at most, since the scan inputs cross the whole die from
# the west edge to the far tiles, and an upsized port buffer alone missed by 328 ps.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# The global placer leaves some cells over the tiles, mostly repeaters and row 1's return
# flops between the tile's pins and its ring. They are moved out of the tile array first,
# because the legaliser only searches a few microns around each cell. Moved straight
# down, all 3,611 of them piled into the 6 um of rows between the rings and the pin
# strip, whose 10 um bins then held 80% to 101% of their rows in cells against 23% over
# the whole top, in the windows where top-route-2 left its densest router violations.
# They are therefore spread in x order over levels two rows apart, from the band down
# to the foot of the ring row, so that the legaliser puts them in the band and in the
# ring channels beside their column.
set block [ord::get_db_block]
set array_box [instances_box [instances_of abe_tile]]
set ring_box [instances_box [instances_of fakeram7_64x256]]
set below [dbu [expr {[lindex $array_box 1] - 2.0}]]
set foot [dbu [lindex $ring_box 1]]
set level_pitch [dbu 0.54]
set levels [expr {max(1, ($below - $foot) / $level_pitch)}]
set evicted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [scan_centre $inst] x y
    if {$x > [dbu [lindex $array_box 0]] && $x < [dbu [lindex $array_box 2]] && $y > $below} {
        lappend evicted [list $x [$inst getName] $inst]
    }
}
set level 0
foreach entry [lsort -integer -index 0 [lsort -index 1 $evicted]] {
    set inst [lindex $entry 2]
    set y [expr {$below - [[$inst getMaster] getHeight] - ($level % $levels) * $level_pitch}]
    $inst setLocation [lindex [$inst getLocation] 0] $y
    incr level
}
puts "[llength $evicted] cells moved out of the tile array over $levels levels"
set displacement {40 40}
detailed_placement -max_displacement $displacement
write_db $::env(TOP_BUILD)/3_3_place_repair.odb

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(TOP_BUILD)/3_place.odb
