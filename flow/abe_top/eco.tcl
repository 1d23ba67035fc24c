source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set eco_dir $::env(TOP_BUILD)/eco
set reports $::env(TOP_BUILD)/reports

# parasitics of the routed wires
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/routed.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on extracted wires
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 5

# only new and changed cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
puts "ECO: [llength $changed] cells added, resized or moved"

# Only the nets of changed cells are routed again. The whole top routed from its guides
# would take as long as its first detailed route.
set dirty {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}
puts "ECO: [dict size $dirty] nets routed again"
foreach net [dict values $dirty] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
set eco_passes 9
if {[info exists ::env(TOP_ECO_PASSES)]} {
    set eco_passes $::env(TOP_ECO_PASSES)
}
detailed_route -output_drc $reports/route_drc_eco.rpt -droute_end_iter $eco_passes -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt
write_db $::env(TOP_BUILD)/5_3_eco.odb
