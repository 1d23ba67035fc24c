# Timing and slew of the top with the broadcast tree, in a session of its own: the
# estimate reads every net's guides from the database, the tree's own guides among them,
# which the session that wrote them cannot read back into the global router.
source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_2_broadcast.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(TOP_BUILD)/reports
set block [ord::get_db_block]
estimate_parasitics -global_routing

# layers of the tree's guides, in um of wire guide (via boxes left out)
set layer_length [dict create]
set tree_nets 0
foreach net [$block getNets] {
    if {![string match bctree_* [$net getName]]} continue
    incr tree_nets
    foreach guide [$net getGuides] {
        if {[$guide getViaLayer] ne [$guide getLayer]} continue
        set box [$guide getBox]
        dict incr layer_length [[$guide getLayer] getName] [expr {int(max([$box dx], [$box dy]) / 1000.0)}]
    }
}
if {$tree_nets == 0} {
    error "no broadcast tree in the database"
}
puts "broadcast tree: $tree_nets nets, guides by layer (um): $layer_length"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -scene ss > $reports/broadcast_slew_ss.rpt
set tree_misses 0
set misses 0
set slew_report [open $reports/broadcast_slew_ss.rpt]
foreach line [split [read $slew_report] \n] {
    if {[regexp {VIOLATED} $line]} {
        incr misses
        if {[regexp {^bctree_} $line]} {
            incr tree_misses
        }
    }
}
close $slew_report
puts "broadcast tree: $misses pins over their slew or capacitance limit at SS, $tree_misses of them on the tree"
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/broadcast_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/broadcast_hold.rpt
report_checks -path_delay max -scenes ss -to [get_pins g_tile*/bc_*] -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/broadcast_tile_setup.rpt
report_checks -path_delay min -scenes ff -to [get_pins g_tile*/bc_*] -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/broadcast_tile_hold.rpt
