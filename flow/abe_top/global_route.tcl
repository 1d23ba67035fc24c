source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The tree builder gives the root net of each subtree double spacing. When overflow is
# left after its extra iterations, the global router takes that rule off one such net
# and runs all its iterations again (GRT-0273): in top-route-7 each round took ten
# minutes and freed one of the 294 such nets. The rule is taken off every clock net here,
# as the tile does for its register file; the nets are short roots under the chains,
# and sign-off reads their wires as extracted. (The rule is taken off every net that has one;
# only the tree gives one.)
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
    }
}
puts "double spacing taken off $ndr_cleared clock nets"

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The router's extra iterations are capped at 15. Under this hold-back, top-route-6 took
# 40 of them and 2 h 37 min to clear its last overflow, which lay east-west on M6 over
# the rings (375 edges at most three wires over in the placement's trial); the detailed
# router takes such overflow on M6 in its stride, where M2 to M4 are what it fails on.
# Layer assignment is resistance-aware for the tenth of nets with the least slack. In
# top-route-7 the broadcast into tile 7 lost 874 ps on one repeater's net, which ran
# 251 um of its way up to row 1 on M3 (36 ohm/um) rather than on M7 (12.5 ohm/um):
# setup on the global route was -1,130.2 ps without the option and -854.5 ps with it
# (TNS -57,415 and -32,717 ps, hold -116.1 and -75.6 ps), with 474 and 325 overflow.
global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion \
    -congestion_iterations 15 -resistance_aware -critical_nets_percentage 10
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/5_1_global_route.odb

