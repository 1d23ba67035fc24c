# Hierarchical paths of the instances of a module in a synthesized netlist. Names
# are compared without escapes, since the flat database keeps yosys' backslashes.
proc module_instance_paths {netlist top module_pattern} {
    set file [open $netlist]
    set children {}
    set module ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
            set module $name
            dict set children $module {}
        } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
            dict lappend children $module [list $type $instance]
        }
    }
    close $file

    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module path
        foreach child [dict get $children $module] {
            lassign $child type instance
            if {![dict exists $children $type]} {
                continue
            }
            set child_path [expr {$path eq "" ? $instance : "$path/$instance"}]
            if {[string match $module_pattern $type]} {
                lappend found [string map {\\ {}} $child_path]
            }
            lappend pending [list $type $child_path]
        }
    }
    return $found
}

proc registers_under {paths} {
    set cells {}
    foreach cell [all_registers -cells] {
        set name [string map {\\ {}} [get_full_name $cell]]
        foreach path $paths {
            if {[string equal -length [expr {[string length $path] + 1}] $name "$path/"]} {
                lappend cells $cell
                break
            }
        }
    }
    return $cells
}

# cell count by threshold flavour, without taps and end caps
proc flavour_counts {} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
        incr total
    }
    return [list $total $counts]
}

proc utilization_percent {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * [$core dy])}]
}

proc report_note {report_file text} {
    set out [open $report_file a]
    puts $out "\n$text"
    close $out
}

# figures and paths after placement, slow corner for setup and fast for hold
proc report_stage {report_file netlist top accumulator_module} {
    set out [open $report_file w]
    lassign [flavour_counts] total counts
    set slvt [expr {100.0 * [dict get $counts SL] / $total}]
    set slow [sta::find_scene ss]
    set fast [sta::find_scene ff]
    set paths [module_instance_paths $netlist $top $accumulator_module]
    set registers [registers_under $paths]
    set loop_slack ""
    if {[llength $registers]} {
        set worst [find_timing_paths -path_delay max -scenes ss -from $registers -to $registers]
        set loop_slack [format %.1f [get_property $worst slack]]
    }
    set figures [list \
        cells $total \
        lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL] \
        slvt_percent [format %.1f $slvt] \
        utilization_percent [format %.1f [utilization_percent]] \
        setup_wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
        setup_tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
        hold_wns_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
        hold_tns_ff_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
        accumulate_wns_ss_ps $loop_slack]
    foreach {key value} $figures {
        puts $out [format "%-20s %s" $key $value]
        puts [format "figure %-20s %s" $key $value]
    }
    close $out

    report_note $report_file "ten worst setup paths, ss"
    report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
        -fields {input_pin fanout capacitance slew} -digits 1 >> $report_file

    report_note $report_file "accumulate loops, ss: [llength $registers] registers in [join $paths {, }]"
    if {[llength $registers]} {
        report_checks -path_delay max -scenes ss -from $registers -to $registers \
            -group_path_count 10 -format full_clock_expanded \
            -fields {input_pin fanout capacitance slew} -digits 1 >> $report_file
    }

    report_note $report_file "worst hold paths, ff"
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
        -fields {input_pin fanout} -digits 1 >> $report_file
}
