source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_1_clock_balance.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_setup_before.rpt

# Slew and capacitance first: the placement's wire estimates left 786 nets over the
# slew limit once the wires took their routed layers. The detailed route lengthens some
# nets again: top-signoff-2 read 405 pins over the slew limit at SS on the routed top of
# top-route-9 (worst 0.626 ns against 0.32 ns), which its ECO stage then had to buffer
# among the routed wires. A margin of 15% on slew and 10% on capacitance here leaves that
# to the global route's estimate.
repair_design -slew_margin 15 -cap_margin 10
report_worst_slack -max -digits 1
# Setup repair works on the worst endpoints only (repair_tns 0) for a bounded number of
# passes. The failing paths of the first global route cross the die (broadcast to the
# far tiles, control fan-out), which sizing and buffering cannot close, and the full
# repair had not ended after 40 minutes.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 5
# Hold repair is held to a fifth more buffers. With the chains balanced on the routed
# wires, 3,590 endpoints missed by up to 133 ps at FF and took 8,686 buffers in 31
# minutes (top-balance-1). Before the balance stage the resizer made no progress.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20
# A repair buffer that the legaliser cannot place within its default search stopped
# top-route-11 here after 85 minutes of repair (DPL-0036 on wire36375), so the repaired
# netlist is saved first and such a cell is searched for again over a wider window.
write_db $::env(TOP_BUILD)/5_2_repaired.odb
global_route -start_incremental
if {[catch {detailed_placement} message]} {
    puts "detailed placement: $message, again with a wider search"
    detailed_placement -max_displacement {2000 400}
}
# The global route leaves overflow on M4 and M6 for the detailed router, so the
# incremental route after repair must accept it too (GRT-0116 stopped top-route-7 here).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
write_db $::env(TOP_BUILD)/5_2_global_repair.odb
