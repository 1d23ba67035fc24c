source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/abe_tile/settings.tcl
source flow/abe_tile/route_settings.tcl
set_thread_count $::env(TILE_THREADS)

read_platform_libs ss ff
read_db $build_dir/5_route.odb
set ::tile_scan_free 1
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set eco_dir $build_dir/eco

# nets that the router's report names, supplies left out
proc violation_nets {block report} {
    set names {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
            foreach src [regexp -all -inline {\S+} $srcs] {
                if {[regexp {^net:(.*)$} $src -> name]} {
                    if {$name ni {VDD VSS}} {
                        dict set names $name 1
                    }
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

# parasitics extracted from the routed wires in a session of their own
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/routed.spef
}
report_check_types -max_slew -max_capacitance -violators > $eco_dir/slew_before.rpt
report_worst_slack -max > $eco_dir/slack_before.rpt
report_worst_slack -min >> $eco_dir/slack_before.rpt

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set dirty {}
foreach net [violation_nets $block $build_dir/reports/route_drc.rpt] {
    dict set dirty [$net getName] $net
}
puts "ECO: [dict size $dirty] nets named by the router's report"

# The router leaves its last violations in the dQ register file, around the root nets
# of the 64 word clock gates, whose double spacing from the tree builder the file's rows
# cannot spare. The register file's clock nets are routed again with default spacing.
set ndr_cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match "*u_dq_file*" [$net getName]]} {
        $net setNonDefaultRule NULL
        dict set dirty [$net getName] $net
        incr ndr_cleared
    }
}
puts "ECO: double spacing taken off $ndr_cleared clock nets of the dQ register file"

remove_fillers
global_route -start_incremental
# slew and capacitance with a margin against the sign-off extraction
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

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
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# The whole tile is routed again from its guides. Routing only the changed nets among the
# kept wires stalled near 1,260 violations after six passes in run tile-eco-3, and stopped
# on pins that the kept wires left without access (DRT-1231) in every run before it.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $build_dir/reports/route_drc_eco.rpt -droute_end_iter 9 -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna_eco.rpt

write_db $build_dir/5_3_eco.odb
