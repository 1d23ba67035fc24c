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

# nets that the router's last report names, supplies left out: routed again with the
# changed ones
proc violation_nets {block report} {
    set names {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
            foreach src [regexp -all -inline {\S+} $srcs] {
                if {[regexp {^net:(.*)$} $src -> name] && $name ni {VDD VSS}} {
                    dict set names $name 1
                }
            }
        }
    }
    close $in
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "router report names net $name, which the database does not hold"
        }
        lappend nets $net
    }
    return $nets
}
set named [violation_nets $block $reports/route_drc.rpt]
puts "ECO: [llength $named] nets named by the router's last report"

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
foreach net $named {
    dict set dirty [$net getName] $net
}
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
# The router can stop on a pin that the kept wires leave without an access point
# (DRT-1231), on a net that the ECO did not touch; that net's wires and those of the
# cell's other pins are then taken off and the route starts again, three times at most.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/route_drc_eco.rpt -droute_end_iter $eco_passes -verbose 1} message]} {
        break
    }
    if {$attempt > 3 || ![regexp {No access point for (\S+)/(\S+) } $message -> inst_name pin_name]} {
        error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error $message
    }
    puts "ECO: no access point for $inst_name/$pin_name, its cell's nets routed again"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt
write_db $::env(TOP_BUILD)/5_3_eco.odb
