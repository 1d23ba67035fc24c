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

# The router routes every net that has guides, over the wires it already has, so only
# the nets routed again keep theirs and the rest of the wiring stands as it is. Their
# guides are kept aside for a net that has to join the route later.
set kept_guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $dirty [$net getName]]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
}

proc route_again {net} {
    global kept_guides
    if {![dict exists $kept_guides [$net getName]]} {
        return
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach entry [dict get $kept_guides [$net getName]] {
        lassign $entry layer via_layer x0 y0 x1 y1 congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
    dict unset kept_guides [$net getName]
}

# kept nets whose guides cover a point
proc nets_at {block x y} {
    global kept_guides
    set found {}
    dict for {name guides} $kept_guides {
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend found [$block findNet $name]
                break
            }
        }
    }
    return $found
}

# A kept wire can leave a pin without access (DRT-1231), which stops the router. The
# pin's net and every kept net whose guides cover the pin are then routed again too.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/route_drc_eco.rpt -droute_end_iter 20 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 4 || ![llength $pins]} {
        error "detailed route: $message"
    }
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set nets [concat [list [$iterm getNet]] [nets_at $block $x $y]]
        puts "ECO: $pin has no access point, [llength $nets] nets routed again"
        foreach net $nets {
            route_again $net
        }
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna_eco.rpt

write_db $build_dir/5_3_eco.odb
