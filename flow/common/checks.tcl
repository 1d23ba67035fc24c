# A warning while reading constraints nearly always means a name that matches nothing,
# which would silently drop the constraint, so any warning fails the stage.
proc read_sdc_strict {path} {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "$path: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        error "$path: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
    }
}

# unconstrained endpoints, unclocked registers, loops and clock faults
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
    set text [utl::teeStringEnd]
    set lines [regexp -all -inline -line {^.*\S.*$} $text]
    if {[llength $lines]} {
        error "check_setup: [llength $lines] lines of findings, first: [lindex $lines 0]"
    }
}

# Every supply pin on a net, and each supply net a connected grid. Until the cells are
# legally placed their rail pins touch nothing, so only fixed cells are held to the grid.
proc check_supplies {nets {stage placed}} {
    global_connect
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lindex $open 0]"
    }
    foreach net $nets {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}

# hard macros placed, inside the die, on the manufacturing grid and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults, first: [lindex $faults 0]"
    }
}
