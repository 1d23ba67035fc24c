source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_2_global_repair.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(TOP_BUILD)/reports
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
# The estimate loads the global route's guides, which the incremental route below then
# keeps for every net that it does not take again; without it the router starts empty and
# every untouched net falls back to a placement estimate.
estimate_parasitics -global_routing
puts "before the broadcast tree:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Planned broadcast tree
# Every broadcast bit (bc_*) reaches all eight tiles. The resizer buffered each bit as
# one chain along the band, with its branches to row 1 hung wherever the chain passed:
# in top-route-11 bc_data[42] passed nine repeaters on its way to tile 7, two of whose
# nets ran 270 um and 310 um, mostly on M2 and M3, and took 504 ps and 416 ps (setup
# -548.1 ps at SS on the global route). Here the resizer's repeaters of each bit are
# taken out and the bit is buffered again as a tree of the same depth to every tile:
# a root buffer beside the broadcast register, a west buffer under the channel between
# tile columns 0 and 1, which drives two local buffers beside it and, through a middle
# buffer, an east buffer under the channel between columns 2 and 3, and one buffer for
# each tile column under the
# column's pins, which drives the row-0 tile's pin beside it and the row-1 tile's pin
# over the row-0 tile, where M6 and M7 are free (the tile's abstract blocks M1 to M5).
# The tree's buffers and nets are kept out of later repair (dont_touch), so that its
# shape holds; their drive strengths are chosen for the lengths below.

set tiles [instances_of abe_tile]
set array_box [instances_box $tiles]
lassign $array_box array_x1 array_y1 array_x2 array_y2
set tile_side [master_width [[lindex $tiles 0] getMaster]]
set column_x {}
foreach tile [lrange $tiles 0 3] {
    lappend column_x [microns [[$tile getBBox] xMin]]
}
# the band: rows between the ring tops and the pin strip under tile row 0
set band_top [expr {$array_y1 - 1.08 - 8 * 0.27}]
set leaf_y [expr {$band_top - 1.5}]
set trunk_y [expr {$band_top - 5.0}]
set channel_west [expr {([lindex $column_x 1] + [lindex $column_x 0] + $tile_side) / 2}]
set channel_east [expr {([lindex $column_x 3] + [lindex $column_x 2] + $tile_side) / 2}]
set middle [expr {($channel_west + $channel_east) / 2}]
# The root buffer stands beside the broadcast register in the west channel; its leg runs
# east on M6 in the register's own row over tile 0 and down to the west buffer. The
# west buffer drives two local buffers in series for tile columns 0 and 1, and a middle
# buffer under the channel between columns 1 and 2, which drives the east buffer for
# columns 2 and 3, so that every tile is five buffers from the register and no leg of a
# bit runs back over another. With the 232 um from the west to the east buffer in one
# leg (fourth trial), 103 east buffers saw 330 to 400 ps of slew at SS. A tree with a
# centre buffer in the middle of the array (third trial) ran three legs of every bit
# over the same span, which took twice the wire once the legs were kept over the tiles.
set root_master BUFx16f_ASAP7_75t_R
set west_master BUFx16f_ASAP7_75t_R
set side_master BUFx12f_ASAP7_75t_R
set leaf_master BUFx12f_ASAP7_75t_R
puts [format "broadcast tree: band top %.2f um, channels %.2f and %.2f" $band_top $channel_west $channel_east]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_repeater {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}
proc add_buffer {name master x y input loads} {
    set buffer [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lappend ::tree_buffers $buffer
    lappend ::tree_nets $net
    return $net
}

set tree_buffers {}
set tree_nets {}
global_route -start_incremental
set signals {}
foreach iterm [[lindex $tiles 0] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match bc_* $name]} {
        lappend signals $name
    }
}
set removed 0
set built 0
set skipped {}
set shared {}
set index 0
foreach signal [lsort -dictionary $signals] {
    set pins [lmap tile $tiles {$tile findITerm $signal}]
    # walk back from every tile pin through the repeaters to the bit's root net
    set roots {}
    set repeaters {}
    foreach pin $pins {
        set net [$pin getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![is_repeater $inst]} break
            if {[lsearch -exact $repeaters $inst] < 0} {
                lappend repeaters $inst
            }
            set net [[$inst findITerm A] getNet]
        }
        lappend roots $net
    }
    if {[llength [lsort -unique $roots]] != 1} {
        lappend skipped $signal
        continue
    }
    set root [lindex $roots 0]
    # the repeaters must serve only this bit's tile pins
    set foreign 0
    foreach inst $repeaters {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            if {[lsearch -exact $repeaters $load_inst] < 0 && [lsearch -exact $pins $load] < 0} {
                set foreign 1
            }
        }
    }
    # A bit whose repeaters also drive other loads keeps them for those loads: its tile
    # pins leave them for the tree, and only the repeaters that are then left without a
    # load are taken out, below. In top-route-12 and -13, bc_dot_index[0..2] and
    # bc_upd_index[0..2] share one inverted net each from their register (the two indices
    # are equal), whose repeaters also feed logic of the top; left as they were, the
    # pair of bit 1 missed setup into tile 7 by 168.2 ps in top-route-13 (stages of
    # 354.2 and 156.7 ps on the shared chain).
    if {$foreign} {
        lappend shared $signal
    } else {
    foreach inst $repeaters {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set repeaters {}
    }
    # the tree
    lassign [pin_point [driver_of $root]] source_x source_y
    set offset [expr {[lindex [pin_point [lindex $pins 0]] 0] - [lindex $column_x 0] - $tile_side / 2}]
    set tag bctree_$index
    set root_net [add_buffer ${tag}_root $root_master $source_x $source_y $root $pins]
    set west_net [add_buffer ${tag}_west $west_master [expr {$channel_west + $offset}] $trunk_y $root_net $pins]
    set west_pins [list [lindex $pins 0] [lindex $pins 1] [lindex $pins 4] [lindex $pins 5]]
    set east_pins [list [lindex $pins 2] [lindex $pins 3] [lindex $pins 6] [lindex $pins 7]]
    set local_net [add_buffer ${tag}_local0 $side_master [expr {$channel_west + $offset}] [expr {$trunk_y - 1.0}] $west_net $west_pins]
    set local_net [add_buffer ${tag}_local $side_master [expr {$channel_west + $offset}] [expr {$trunk_y - 2.0}] $local_net $west_pins]
    set east_net [add_buffer ${tag}_middle $side_master [expr {$middle + $offset}] $trunk_y $west_net $east_pins]
    set east_net [add_buffer ${tag}_east $side_master [expr {$channel_east + $offset}] $trunk_y $east_net $east_pins]
    foreach column {0 1 2 3} parent [list $local_net $local_net $east_net $east_net] {
        set row0 [lindex $pins $column]
        set row1 [lindex $pins [expr {$column + 4}]]
        lassign [pin_point $row0] pin_x pin_y
        add_buffer ${tag}_column$column $leaf_master $pin_x $leaf_y $parent [list $row0 $row1]
    }
    # shared repeaters left without a load, last of a chain first
    set left $repeaters
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $left {
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                incr loads [llength [$output getBTerms]]
                foreach load [$output getITerms] {
                    if {![$load isOutputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr removed
                set changed 1
            } else {
                lappend kept $inst
            }
        }
        set left $kept
    }
    incr built
    incr index
}
puts "broadcast tree: $built bits rebuilt ([llength $shared] of them from a net shared with other loads: $shared), $removed repeaters taken out, [llength $skipped] bits left as they were: $skipped"
if {$built == 0} {
    error "no broadcast bit was rebuilt"
}

# kept out of later repair once every pin is on its net
foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
# Only the tree's buffers are legalised: every other cell is locked meanwhile. A first
# trial that legalised all cells moved clock buffers by up to 5.3 um, and the clock nets
# that the incremental route then took again lost up to 100 ps of hold at FF (a ring's
# return registers against its quarter registers, -109.2 ps).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach buffer $tree_buffers {
    $buffer setPlacementStatus PLACED
}
if {[catch {detailed_placement} message]} {
    puts "detailed placement: $message, again with a wider search"
    detailed_placement -max_displacement {2000 400}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The incremental route takes the nets that changed: each bit's root net, between the
# broadcast register and the tree's root buffer, and the tree's own nets, whose guides
# are then replaced below.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_broadcast.rpt

# The tree's guides
# The global router assigns layers by congestion and via count. In the trials of this
# stage it took the tree's legs along the band and under the rings on M2 to M5 (the root
# leg of bc_data[189] with 250 um of M2 took 904 ps; a centre leg of bc_data[244] ran
# down to y 23 um and 110 um along M2, 720 ps of slew at the west buffer), and it gives
# layer ranges to signal and clock nets only. The three long legs of each bit, from the
# root buffer to the west buffer, from there to the middle and on to the east, therefore
# get guides of their own: up from the driver's pin on M7, across on M6 in a row over
# tile row 0, where the tile's abstract leaves M6 and M7 free, and down on M7 to the
# load's pin. The short legs (to the local and column buffers, and from those to the
# tiles, which the global router takes up on M7) keep the global router's guides. The
# detailed router routes within guides.
set gcell_grid [$block getGCellGrid]
set gcell [lindex [$gcell_grid getGridX] 1]
set tech [[ord::get_db] getTech]
set layer_names {M1 M2 M3 M4 M5 M6 M7}
set die [$block getDieArea]
proc gcell_box {i1 j1 i2 j2} {
    global gcell die
    set x1 [expr {min($i1, $i2) * $gcell}]
    set y1 [expr {min($j1, $j2) * $gcell}]
    set x2 [expr {min((max($i1, $i2) + 1) * $gcell, [$die xMax])}]
    set y2 [expr {min((max($j1, $j2) + 1) * $gcell, [$die yMax])}]
    return [odb::new_Rect $x1 $y1 $x2 $y2]
}
proc guide {net layer via i1 j1 i2 j2} {
    global tech
    set box [gcell_box $i1 $j1 $i2 $j2]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}
proc pin_gcell {iterm} {
    global gcell
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $gcell}] [expr {$y / $gcell}]]
}
proc pin_layer {iterm} {
    set layer M1
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set name [[$box getTechLayer] getName]
            if {[string index $name 0] eq "M" && $name > $layer} {
                set layer $name
            }
        }
    }
    return $layer
}
# a via stack in one gcell from a pin's layer up to M7
proc stack {net iterm} {
    global layer_names
    lassign [pin_gcell $iterm] i j
    set from [lsearch $layer_names [pin_layer $iterm]]
    for {set level $from} {$level < 6} {incr level} {
        guide $net [lindex $layer_names $level] [lindex $layer_names [expr {$level + 1}]] $i $j $i $j
    }
    return [list $i $j]
}
proc leg {net driver load row} {
    lassign [stack $net $driver] i1 j1
    lassign [stack $net $load] i2 j2
    guide $net M7 M7 $i1 $j1 $i1 $row
    guide $net M6 M7 $i1 $row $i1 $row
    guide $net M6 M6 $i1 $row $i2 $row
    guide $net M6 M7 $i2 $row $i2 $row
    guide $net M7 M7 $i2 $row $i2 $j2
}
set row_first [expr {int(ceil(($array_y1 + 2.5) / [microns $gcell]))}]
set row_last [expr {int(floor(([microns [[[lindex $tiles 0] getBBox] yMax]] - 2.5) / [microns $gcell]))}]
set rows [expr {$row_last - $row_first + 1}]
# A gcell row holds 8.9 M6 tracks; five of them go to the tree's legs. The root legs
# (x from the west channel to the west buffer) take the free row nearest to their
# register's, and the legs from the west to the middle and from the middle to the east
# buffer the free rows nearest to the band.
set row_capacity 5
proc free_row {usage_name wanted} {
    upvar $usage_name usage
    global row_first row_last row_capacity
    for {set step 0} {$step <= $row_last - $row_first} {incr step} {
        foreach row [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$row < $row_first || $row > $row_last} continue
            if {![dict exists $usage $row]} {
                dict set usage $row 0
            }
            if {[dict get $usage $row] < $row_capacity} {
                dict incr usage $row
                return $row
            }
        }
    }
    error "no free gcell row for a broadcast leg"
}
set root_rows [dict create]
set middle_rows [dict create]
set east_rows [dict create]
set guided 0
foreach net $tree_nets {
    if {![regexp {^bctree_(\d+)_(\w+)_out$} [$net getName] -> bit level]} {
        error "unexpected tree net [$net getName]"
    }
    if {$level ni {root west middle}} continue
    set driver [driver_of $net]
    $net clearGuides
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set driver_row [lindex [pin_gcell $driver] 1]
        if {$level eq "root"} {
            set row [free_row root_rows $driver_row]
        } elseif {[string match *_middle [[$load getInst] getName]]} {
            set row [free_row middle_rows $row_first]
        } elseif {[string match *_east [[$load getInst] getName]]} {
            set row [free_row east_rows $row_first]
        } else {
            set row $driver_row
        }
        leg $net $driver $load $row
    }
    incr guided
}
puts "broadcast tree: guides written for $guided root, west and middle nets, root legs on [dict size $root_rows], west-to-middle legs on [dict size $middle_rows] and middle-to-east legs on [dict size $east_rows] of the gcell rows $row_first to $row_last"
write_db $::env(TOP_BUILD)/5_2_broadcast.odb
