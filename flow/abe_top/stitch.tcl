source $::env(TOP_ROOT)/flow/common/scan.tcl

# position of a point on a Hilbert curve over a 2^order square grid
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# the cell that drives a pin, looking through buffers and inverters, or the input port
proc data_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set iterm [$inst findITerm A]
    }
}

# the clock gate whose output clocks a flop, or "root" for a flop on an ungated net,
# looking through buffers and inverters
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return root
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return root
        }
        set gate [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} {
            return [$gate getName]
        }
        set iterm [$gate findITerm A]
    }
}

# Disconnects an output port that the RTL ties low, and removes the tie cell and the
# buffers in front of the port once nothing else uses them.
proc release_constant_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "[$bterm getName] has no driver"
    }
    set tie [$driver getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
        lassign [data_source [$tie findITerm A]] kind tie
    }
    if {$tie eq "" || ![regexp {^TIE} [[$tie getMaster] getName]]} {
        error "[$bterm getName] is not tied to a constant"
    }
    $bterm disconnect
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set master_name [[$inst getMaster] getName]
        set upstream ""
        if {![regexp {^TIE} $master_name]} {
            set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$upstream eq "" || $upstream eq "NULL"} {
            break
        }
        set net $upstream
    }
}

# Stitch the top's scan flops into the scan_in bits that reach no tile. Each clock domain
# gets its own chains: hclk the last bit alone, clk the others. Flops are ordered along a
# Hilbert curve over the die and cut into runs of equal length, so that every chain stays
# compact in whatever shape the logic took. A synchronizer's first stage is always followed
# by its own second stage, so no chain ends on it and its output drives nothing else. The
# order is written as lines of chain, position from scan_in, instance.
proc stitch_top_chains {limit order_file} {
    set block [ord::get_db_block]

    # the top's own chains: scan_in bits with no load and scan_out bits on tie cells
    set own {}
    set bit 0
    while {[set bterm [$block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend own $bit
        }
        incr bit
    }
    if {[llength $own] < 2} {
        error "the top needs a chain for each clock, and has [llength $own] free scan_in bits"
    }
    set chains [dict create hclk [lrange $own end end] clk [lrange $own 0 end-1]]

    # clock domain of every scan flop
    set domain {}
    foreach clock {clk hclk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
            if {[dict exists $domain $inst]} {
                error "[$inst getName] is clocked by both clk and hclk"
            }
            dict set domain $inst $clock
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
            error "[$inst getName] is clocked by neither clk nor hclk"
        }
    }

    # synchronizer pairs: a first stage takes another domain or rst_n straight into D and
    # feeds exactly one flop of its own domain
    set second_of {}
    set seconds {}
    set first_stages {}
    dict for {inst clock} $domain {
        set source [data_source [$inst findITerm D]]
        lassign $source kind from
        if {$kind eq "port" && $from ne "rst_n"} continue
        if {$kind eq "inst" && (![dict exists $domain $from] || [dict get $domain $from] eq $clock)} continue
        if {$kind eq ""} continue
        dict set first_stages $inst 1
        set next {}
        dict for {other other_clock} $domain {
            if {$other_clock eq $clock && [data_source [$other findITerm D]] eq [list inst $inst]} {
                lappend next $other
            }
        }
        if {[llength $next] == 1} {
            dict set second_of $inst [lindex $next 0]
            lappend seconds [lindex $next 0]
        }
    }
    puts "scan: [dict size $second_of] synchronizers kept whole"

    # Port flops. Every clk chain, a tile's or the top's own, starts and ends on a top flop
    # beside its two ports on the west edge. In function mode the ports are budgeted at half
    # the period, and in top-signoff-2 the paths from scan_in straight into tiles 3 and 7,
    # and from the scan_out pins of tiles 6 and 7 straight to their ports, missed it by up
    # to 205 ps at SS after crossing the die. With a flop beside each port, the port paths
    # are a few microns long, and the crossing is a path between two registers with the
    # whole period. A tile chain starts on the RTL's scan_in_stage register of its bit, since
    # a flop of our own in front of the tile changes the tile's input in function mode. The
    # other port flops are the clk flops nearest each port, never a synchronizer stage.
    set stage_of {}
    dict for {inst clock} $domain {
        lassign [data_source [$inst findITerm D]] kind from
        if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> bit]} {
            if {$clock ne "clk" || [dict exists $stage_of $bit]} {
                error "scan_in\[$bit\] has more than one stage register, or one off clk"
            }
            dict set stage_of $bit $inst
        }
    }
    set reserved {}
    dict for {bit inst} $stage_of {
        dict set reserved $inst 1
    }
    set candidates {}
    dict for {inst clock} $domain {
        if {$clock ne "clk" || [dict exists $first_stages $inst] || $inst in $seconds || [dict exists $reserved $inst]} continue
        lappend candidates $inst
    }
    set port_flops {}
    set bit 0
    while {[set in_term [$block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {
        if {$bit ni [dict get $chains hclk]} {
            foreach side {in out} {
                if {$side eq "in" && [dict exists $stage_of $bit]} {
                    dict set port_flops $bit in [dict get $stage_of $bit]
                    continue
                }
                set box [[$block findBTerm "scan_${side}\[$bit\]"] getBBox]
                set px [expr {([$box xMin] + [$box xMax]) / 2}]
                set py [expr {([$box yMin] + [$box yMax]) / 2}]
                set best ""
                set best_distance 0
                foreach inst $candidates {
                    if {[dict exists $reserved $inst]} continue
                    lassign [scan_centre $inst] x y
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
                }
                if {$best eq ""} {
                    error "no clk flop is left for scan_${side}\[$bit\]"
                }
                dict set reserved $best 1
                dict set port_flops $bit $side $best
            }
        }
        incr bit
    }
    set tile_bits 0
    dict for {bit sides} $port_flops {
        if {$bit ni $own} {
            incr tile_bits
        }
    }
    if {[dict size $stage_of] != $tile_bits} {
        error "[dict size $stage_of] scan_in stage registers for $tile_bits tile chains"
    }

    # the stage registers sit 4 um inside their ports, the placer having left them anywhere
    # on the way to their tiles
    set core [$block getCoreArea]
    dict for {bit inst} $stage_of {
        set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setLocation [expr {[$core xMin] + 4000}] [expr {$y - $y % 270}]
    }
    set farthest 0
    dict for {bit sides} $port_flops {
        dict for {side inst} $sides {
            set box [[$block findBTerm "scan_${side}\[$bit\]"] getBBox]
            lassign [scan_centre $inst] x y
            set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
            set farthest [expr {max($farthest, $distance)}]
        }
    }
    puts "scan: [dict size $reserved] port flops, [dict size $stage_of] of them scan_in stages, the farthest [format %.1f [expr {$farthest / 1000.0}]] um from its port"

    # A tile's chain: scan_in, its stage register, the tile, the output port flop, scan_out.
    # The stage's QN reaches the tile through the RTL's inverter, so its SI takes scan_in
    # through an inverter of its own and the chain keeps one inversion a flop.
    set out [open $order_file w]
    dict for {bit sides} $port_flops {
        if {$bit in $own} continue
        set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set out_term [$block findBTerm "scan_out\[$bit\]"]
        set out_net [$out_term getNet]
        set head [dict get $sides in]
        set tail [dict get $sides out]
        set net [scan_output_net $block $head]
        set inversions 0
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                error "the stage of scan_in\[$bit\] drives [llength $loads] pins"
            }
            set load [lindex $loads 0]
            set master_name [[[$load getInst] getMaster] getName]
            if {$master_name eq "abe_tile"} break
            if {![regexp {^(BUF|INV)} $master_name]} {
                error "the stage of scan_in\[$bit\] reaches [[$load getInst] getName] ($master_name)"
            }
            if {[regexp {^INV} $master_name]} {
                incr inversions
            }
            set net [[[$load getInst] findITerm Y] getNet]
        }
        if {$out_net eq "NULL" || [scan_driver $out_net] eq "NULL" || [[[scan_driver $out_net] getMaster] getName] ne "abe_tile"} {
            error "scan_out\[$bit\] does not meet a tile's chain"
        }
        set si [$head findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        if {$inversions % 2} {
            set name "scan_in_stage_${bit}_si"
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
            set branch [odb::dbNet_create $block ${name}_out]
            [$inverter findITerm A] connect $in_net
            [$inverter findITerm Y] connect $branch
            $si connect $branch
            lassign [scan_centre $head] x y
            $inverter setLocation [expr {$x + 1000}] [expr {$y - $y % 270}]
            $inverter setPlacementStatus PLACED
        } else {
            $si connect $in_net
        }
        $out_term disconnect
        set si [$tail findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $out_net
        $out_term connect [scan_output_net $block $tail]
        puts $out "$bit 0 [$head getName]"
        puts $out "$bit 1 [$tail getName]"
    }

    # Hilbert order by clock gate, second stages riding behind their first. The flops of
    # one clock gate follow each other, ordered along the curve, and the gates' groups are
    # ordered by their centres along it. A shift path then stays on one gated branch of
    # the tree, except once at each change of group: on the first build, ordered along the
    # curve alone, the hold repair after the tree found 9,027 endpoints, nearly all scan
    # inputs between neighbouring flops on different branches, and stopped at the
    # resizer's buffer limit.
    set die [$block getDieArea]
    set order 10
    set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
    dict for {clock bits} $chains {
        set ranked {}
        set group_sum {}
        dict for {inst inst_clock} $domain {
            if {$inst_clock ne $clock || $inst in $seconds || [dict exists $reserved $inst]} continue
            lassign [scan_centre $inst] x y
            set index [hilbert_index [expr {int(($x - [$die xMin]) / $cell_size)}] [expr {int(($y - [$die yMin]) / $cell_size)}] $order]
            set group [clock_gate_of $inst]
            lappend ranked [list $index $group $inst]
            if {![dict exists $group_sum $group]} {
                dict set group_sum $group [list 0 0 0]
            }
            lassign [dict get $group_sum $group] sx sy count
            dict set group_sum $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        }
        set groups {}
        dict for {group sum} $group_sum {
            lassign $sum sx sy count
            lappend groups [list [hilbert_index [expr {int(($sx / $count - [$die xMin]) / $cell_size)}] \
                [expr {int(($sy / $count - [$die yMin]) / $cell_size)}] $order] $group]
        }
        # groups whose centres share a cell of the curve keep apart, in name order
        set group_rank {}
        foreach item [lsort -integer -index 0 [lsort -index 1 $groups]] {
            dict set group_rank [lindex $item 1] [dict size $group_rank]
        }
        puts "scan: $clock flops in [dict size $group_sum] clock-gate groups"
        set ranked [lmap item [lsort -integer -index 0 $ranked] {list [dict get $group_rank [lindex $item 1]] {*}$item}]
        # lsort is a merge sort, so the curve order holds within each group
        set units [lmap item [lsort -integer -index 0 $ranked] {lindex $item 3}]
        set total [llength $units]
        dict for {first second} $second_of {
            if {[dict get $domain $first] eq $clock} {
                incr total
            }
        }
        if {$total > [llength $bits] * $limit} {
            error "$total $clock scan flops do not fit in [llength $bits] chains of $limit"
        }

        set count [llength $bits]
        set taken 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set bit [lindex $bits $chain]
            set goal [expr {($chain + 1) * $total / $count}]
            set in_term [$block findBTerm "scan_in\[$bit\]"]
            set net [$in_term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$bit\]"]
                $in_term connect $net
            }
            set position 0
            set last ""
            set head {}
            set tail {}
            if {[dict exists $port_flops $bit]} {
                set head [list [dict get $port_flops $bit in]]
                set tail [list [dict get $port_flops $bit out]]
            }
            set members $head
            while {1} {
                if {![llength $members]} {
                    if {![llength $units] || !($taken < $goal || $chain == $count - 1)} {
                        if {![llength $tail]} break
                        set members $tail
                        set tail {}
                    } else {
                        set units [lassign $units unit]
                        set members [list $unit]
                        if {[dict exists $second_of $unit]} {
                            lappend members [dict get $second_of $unit]
                        }
                    }
                }
                set members [lassign $members flop]
                set si [$flop findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $net
                set net [scan_output_net $block $flop]
                puts $out "$bit $position [$flop getName]"
                incr position
                if {![dict exists $reserved $flop]} {
                    incr taken
                }
                set last $flop
            }
            if {$position > $limit} {
                error "chain $bit has $position flops"
            }
            if {[dict exists $second_of $last]} {
                error "chain $bit ends on a synchronizer's first stage"
            }

            # the last QN takes over scan_out from its constant
            set out_term [$block findBTerm "scan_out\[$bit\]"]
            release_constant_output $out_term
            $out_term connect $net
            puts "scan: chain $bit ($clock) has $position flops"
        }
    }
    close $out
}

# A balanced buffer tree for a net with thousands of loads, such as scan_en, built by
# placement: loads are taken in Hilbert order in groups of at most fanout, each group
# gets a buffer at its centre, and the buffers are grouped again up to the driver.
# The repair's own fanout fix strings such a net into one long chain of buffers.
proc build_fanout_tree {net master_name fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set die [$block getDieArea]
    set order 10
    set cell_size [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set level 0
    set inserted 0
    while {[llength $loads] > $fanout} {
        set ranked {}
        foreach iterm $loads {
            lassign [scan_centre [$iterm getInst]] x y
            set index [hilbert_index [expr {int(($x - [$die xMin]) / $cell_size)}] [expr {int(($y - [$die yMin]) / $cell_size)}] $order]
            lappend ranked [list $index $x $y $iterm]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set next {}
        for {set first 0} {$first < [llength $ranked]} {incr first $fanout} {
            set group [lrange $ranked $first [expr {$first + $fanout - 1}]]
            set x 0
            set y 0
            foreach item $group {
                set x [expr {$x + [lindex $item 1]}]
                set y [expr {$y + [lindex $item 2]}]
            }
            set name "[$net getName]_tree_${level}_[llength $next]"
            # a Verilog netlist keeps instances and nets in one name space
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            foreach item $group {
                set iterm [lindex $item 3]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr inserted
        }
        set loads $next
        incr level
    }
    puts "fanout tree on [$net getName]: $inserted buffers in $level levels"
}
