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
# New and resized cells keep one site free on each side. In top-route-13, with the nets
# of every neighbour within 2 um taken off, the router still found no access point on
# the scan-enable pin of a ring register beside an ECO buffer: the abutting cell, not
# the wires, took its access.
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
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
# A cell beside a new, resized or moved one gets a new pin-access context, and its kept
# wires can leave it without an access point: in top-route-13 the router stopped on
# DRT-1231 at the scan-enable pin of a ring register beside an ECO buffer, a net the ECO
# had not touched (the error carries no pin to the script). So the nets of every cell
# within a margin of a changed cell are routed again too, and a route that still stops
# on DRT-1231 starts again once with a wider margin.
set dbu_um [$block getDbUnitsPerMicron]
set row_height [expr {int(round(0.27 * $dbu_um))}]
set bucket_size [expr {5 * $dbu_um}]
set buckets [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
        dict lappend buckets "$bx,$row" $inst
    }
}
proc neighbour_nets {margin} {
    global changed buckets bucket_size block dbu_um row_height
    set nets [dict create]
    set dx [expr {int($margin * $dbu_um)}]
    foreach inst $changed {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $dx}]
        set x2 [expr {[$box xMax] + $dx}]
        set y1 [expr {[$box yMin] - $row_height}]
        set y2 [expr {[$box yMax] + $row_height}]
        for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
            for {set bx [expr {$x1 / $bucket_size}]} {$bx <= $x2 / $bucket_size} {incr bx} {
                if {![dict exists $buckets "$bx,$row"]} continue
                foreach other [dict get $buckets "$bx,$row"] {
                    set obox [$other getBBox]
                    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] <= $y1 || [$obox yMin] >= $y2} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}
set margins {0.5}
set neighbours [neighbour_nets [lindex $margins 0]]
set added 0
foreach {name net} $neighbours {
    if {![dict exists $dirty $name]} {
        dict set dirty $name $net
        incr added
    }
}
puts "ECO: [dict size $dirty] nets routed again, $added of them beside changed cells (margin [lindex $margins 0] um)"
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
# The error that reaches Tcl holds only its number, so the pin is read from this
# stage's log; the wires of every net of that cell and of the cells within 2 um of it
# are then taken off and the route starts again, five times at most.
proc last_blocked_pin {} {
    set log $::env(TOP_BUILD)/logs/5_4_eco.log
    set pin ""
    if {[file exists $log]} {
        set in [open $log]
        while {[gets $in line] >= 0} {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $in
    }
    return $pin
}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/route_drc_eco.rpt -droute_end_iter $eco_passes -verbose 1} message]} {
        break
    }
    flush stdout
    set pin [last_blocked_pin]
    if {$attempt > 5 || ![string match *DRT-1231* $message] || $pin eq ""} {
        error $message
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "$message: no cell for $pin"
    }
    set saved $changed
    set changed [list $inst]
    set around [neighbour_nets 2.0]
    set changed $saved
    set taken 0
    foreach {name net} $around {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "ECO: no access point on $pin; $taken nets of its cell and of the cells within 2 um taken off, route started again"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_eco.rpt
write_db $::env(TOP_BUILD)/5_3_eco.odb
