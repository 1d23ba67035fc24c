proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no view of $name"
    }
    return $master
}

proc master_width {master} {
    return [microns [$master getWidth]]
}

proc master_height {master} {
    return [microns [$master getHeight]]
}

# the first bracketed or trailing number in an instance name, -1 if none
proc instance_index {inst} {
    if {[regexp {\[(\d+)\]} [$inst getName] -> index] || [regexp {(\d+)} [$inst getName] -> index]} {
        return $index
    }
    return -1
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [instance_index $inst] [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

proc instances_box {insts} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [microns [$box xMin]])}]
        set y1 [expr {min($y1, [microns [$box yMin]])}]
        set x2 [expr {max($x2, [microns [$box xMax]])}]
        set y2 [expr {max($y2, [microns [$box yMax]])}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# the box in front of a macro's signal pin edge, reaching out by clearance
proc pin_edge_box {inst clearance} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set x1 [expr {min($x1, [microns [$box xMin]])}]
        set y1 [expr {min($y1, [microns [$box yMin]])}]
        set x2 [expr {max($x2, [microns [$box xMax]])}]
        set y2 [expr {max($y2, [microns [$box yMax]])}]
    }
    set body [$inst getBBox]
    if {abs($x1 - [microns [$body xMin]]) < abs([microns [$body xMax]] - $x2)} {
        return [list [expr {$x1 - $clearance}] $y1 $x1 $y2]
    }
    return [list $x2 $y1 [expr {$x2 + $clearance}] $y2]
}

proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
    return $blockage
}

# splits every row that crosses the box, widened by halo, and drops pieces under 14 um
proc remove_rows_in {x1 y1 x2 y2 halo} {
    set block [ord::get_db_block]
    set left [dbu [expr {$x1 - $halo}]]
    set right [dbu [expr {$x2 + $halo}]]
    set bottom [dbu [expr {$y1 - $halo}]]
    set top [dbu [expr {$y2 + $halo}]]
    set shortest [dbu 14.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set pieces {}
        if {$left - [$box xMin] >= $shortest} {
            lappend pieces [list $origin_x [expr {($left - [$box xMin]) / $step}]]
        }
        if {[$box xMax] - $right >= $shortest} {
            set start [expr {[$box xMin] + (($right - [$box xMin] + $step - 1) / $step) * $step}]
            lappend pieces [list $start [expr {([$box xMax] - $start) / $step}]]
        }
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        set part 0
        foreach piece $pieces {
            lassign $piece start count
            odb::dbRow_create $block ${name}_$part $site $start $origin_y $orient $direction $count $spacing
            incr part
        }
    }
}

# the bits of a port bus in ascending order, or the port itself
proc port_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
            lappend found [list $bit $bterm_name]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# every pin on the named die edge, in the order given from west to east or south to north
proc check_pin_order {names edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set last -1
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        switch $edge {
            south {
                set on_edge [expr {[$box yMin] == [$die yMin]}]
                set position [$box xMin]
            }
            west {
                set on_edge [expr {[$box xMin] == [$die xMin]}]
                set position [$box yMin]
            }
        }
        if {!$on_edge} {
            error "pin $name is not on the $edge edge"
        }
        if {$position <= $last} {
            error "pin $name is out of order on the $edge edge"
        }
        set last $position
    }
}

# whether a clock pin's tree passes a clock gate
proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# hold endpoints at the fast corner by class: memory and tile inputs, registers whose
# clock passes a gate, and the other registers
proc hold_classes {label} {
    set counts [dict create memory 0 tile 0 gated 0 register 0 port 0]
    set worst [dict create memory 0.0 tile 0.0 gated 0.0 register 0.0 port 0.0]
    set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        if {[get_property $pin is_port]} {
            set class port
        } else {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[string match fakeram* $master]} {
                set class memory
            } elseif {$master eq "abe_tile"} {
                set class tile
            } else {
                set class register
                set iterm [[ord::get_db_block] findITerm [get_property $inst full_name]/CLK]
                if {$iterm ne "NULL" && [clock_gated $iterm]} {
                    set class gated
                }
            }
        }
        dict incr counts $class
        if {$slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
    }
    foreach class {memory tile gated register port} {
        puts [format "%s hold endpoints, %s: %d, worst %.1f ps" $label $class [dict get $counts $class] [dict get $worst $class]]
    }
}
