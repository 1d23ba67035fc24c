# Swap every DFFHQN for the SDFH of the same size and threshold flavour. Hard blocks and
# clock gates keep their cells. The masters differ in their pin lists, so each flop is
# rebuilt under its own name. SE goes to the scan enable port. SI is left open for
# stitching after placement.
proc scan_swap_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [regexp {^(SDFH|ICG)} $master_name] || ![$master isSequential]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The RTL drives scan_out low, through a tie cell and perhaps buffers.
proc scan_check_constant {net} {
    set driver [scan_driver $net]
    while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver [scan_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![regexp {^TIE} [[$driver getMaster] getName]]} {
        error "[$net getName] is not driven by a constant"
    }
}

# remove the buffers and tie cell that drive nothing once the port has left
proc scan_prune_constant {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set inst [scan_driver $net]
        if {$inst eq "NULL"} {
            break
        }
        set next "NULL"
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order a group bottom to top (or top to bottom) in bands, alternating direction
proc scan_serpentine {flops band upward} {
    set banded {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        lappend banded [list [expr {$y / $band}] $x $flop]
    }
    set order {}
    set rows [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
    if {!$upward} {
        set rows [lreverse $rows]
    }
    set eastward 1
    foreach row $rows {
        set members [lsearch -all -inline -index 0 $banded $row]
        set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        foreach item $members {
            lappend order [lindex $item 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Stitch the scan flops by location into as many chains as there are scan_in bits.
# Flops are cut into vertical stripes of equal count, one per chain from west to east.
# Each chain climbs the west half of its stripe and comes down the east half, so that it
# starts and ends near the south edge, where its ports are. Every SDFH has only QN, so the
# data inverts at each stage. The order is written as lines of chain, position from
# scan_in, and instance name without the database's escapes.
proc scan_stitch {in_port out_port limit order_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend flops [list {*}[scan_centre $inst] $inst]
        }
    }
    set chains 0
    while {[$block findBTerm "$in_port\[$chains\]"] ne "NULL"} {
        incr chains
    }
    if {!$chains} {
        error "no $in_port ports"
    }
    set total [llength $flops]
    if {$total > $chains * $limit} {
        error "$total scan flops do not fit in $chains chains of $limit"
    }
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {2 * [$site getHeight]}]
    set flops [lsort -integer -index 0 $flops]

    set out [open $order_file w]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set half [expr {[llength $stripe] / 2}]
        set west [lmap item [lrange $stripe 0 [expr {$half - 1}]] {lindex $item 2}]
        set east [lmap item [lrange $stripe $half end] {lindex $item 2}]
        set order [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]

        # scan_in to the first flop
        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_port\[$chain\]"]
            $in_term connect $net
        }

        # each flop's QN to the next flop's SI
        set position 0
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $net
            set net [scan_output_net $block $flop]
            puts $out "$chain $position [string map {\\ {}} [$flop getName]]"
            incr position
        }

        # the last QN takes over scan_out from its constant driver
        set out_term [$block findBTerm "$out_port\[$chain\]"]
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            scan_check_constant $old
            $out_term disconnect
            scan_prune_constant $old
        }
        $out_term connect $net
        puts "scan: chain $chain has [llength $order] flops"
    }
    close $out
    return $chains
}
