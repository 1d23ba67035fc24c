source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/3_place.odb
read_flow_constraints
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# The tiles and memories leave the tree while it is built. The tree builder puts them on
# a macro tree of its own with the clock gates, which reached the tiles 2.4 ns after the
# root, so they are hung on the register tree by hand once it stands.
set tiles [instances_of abe_tile]
set memories [concat [instances_of fakeram_256x128] [instances_of fakeram7_64x256] [instances_of fakeram7_256x256]]
foreach inst [concat $tiles $memories] {
    [$inst findITerm clk] disconnect
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps of the register tree are the clk port's net and every net that buffers of the tree
# drive from it. Nets behind a clock gate are left out, since its enable would stop a
# tile or a memory.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend taps $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUFx\d+f?_ASAP7} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}
if {[llength $taps] < 2} {
    error "the register tree has no buffers"
}

# slow-corner arrival at the registers of clk and at each tap
# Arrivals are taken at both corners: the late arrival is the slow corner's, the early
# one the fast corner's.
proc tap_arrival {net {property arrival_max_rise}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
        }
    }
    return ""
}
proc register_mean {{property arrival_max_rise}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set total [expr {$total + [get_property $pin $property]}]
        incr count
    }
    return [expr {$total / $count}]
}
proc register_means {} {
    return [list [register_mean arrival_max_rise] [register_mean arrival_min_rise]]
}

# register groups
# Registers are grouped by the clock gate above them, or by their leaf buffer where no
# gate is. The tree builder balances the gates' clock pins but not the subtrees below
# them, so the groups spread over 180 ps at SS. Each group lands like a sink, on a chain
# to its gate's clock pin or its leaf buffer's input.
proc head_of {iterm} {
    set net [$iterm getNet]
    set leaf ""
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        if {$leaf eq ""} {
            set leaf $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$leaf eq ""} {
        return ""
    }
    return [$leaf findITerm A]
}
set group_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set head [head_of $iterm]
    if {$head ne ""} {
        dict lappend group_pins $head $pin
    }
}
# A leaf buffer's own net is kept from the groups' taps, so that no two leaves can
# drive each other.
set leaf_nets {}
dict for {head pins} $group_pins {
    set inst [$head getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[$inst findITerm Y] getNet]
    }
}
puts "clock groups: [dict size $group_pins]"

# register groups that lead the mean: the broadcast's and the return registers' (see the
# clock plan in route_settings.tcl)
set group_leads {}
dict for {head pins} $group_pins {
    set lead [lead_of_registers [lmap pin $pins {get_full_name $pin}]]
    if {[lindex $lead 0] != 0.0 || [lindex $lead 1] != 0.0} {
        dict set group_leads $head $lead
        puts "clock group [[$head getInst] getName] of [llength $pins] registers leads by $lead ps"
    }
}
proc group_lead {head} {
    global group_leads
    if {[dict exists $group_leads $head]} {
        return [dict get $group_leads $head]
    }
    return {0.0 0.0}
}

proc group_arrival {head {property arrival_max_rise}} {
    global group_pins
    set total 0.0
    set pins [dict get $group_pins $head]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Each tile and memory is clocked through a chain of its own: a launch buffer beside the
# tap's driver, a repeater every 100 um, and a sink buffer beside the pin. The tap then
# carries one buffer input however far away the sink is, so any ungated tap can be used.
# A tile's registers arrive at the mean of the top's, allowing for the tile's insertion
# delay from its view at each corner. A memory is clocked 45 ps ahead of the registers
# at the slow corner and 35 ps at the fast. Its view asks 50 ps of hold at every corner,
# and the 5% derate at the fast corner takes about 45 ps more between a memory's chain
# and its write-data flops, which branch apart near the root; with a lead of 20 ps at
# the fast corner, write data missed hold by up to 33 ps on 1,791 memory pins.
set file [open $::env(TILE_LIB_SS)]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_insertion]} {
    error "the tile's slow view gives no insertion delay"
}
set file [open $::env(TILE_LIB_FF)]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_insertion_fast]} {
    error "the tile's fast view gives no insertion delay"
}
puts "tile insertion delay at the fast corner $tile_insertion_fast ps"
puts "tile insertion delay $tile_insertion ps"
set sink_buffer BUFx12_ASAP7_75t_L
set chain_buffer BUFx12_ASAP7_75t_L
set repeater_spacing 100.0
set array_bottom [lindex [instances_box $tiles] 1]
# a group within this of the mean keeps its place in the tree
set group_window 10.0

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list [microns $x] [microns $y]]
        }
    }
    return {}
}

# slow-corner delay from tap to pin over a given length, before the chain is measured
proc chain_estimate {length} {
    global repeater_spacing
    set stages [expr {int($length / $repeater_spacing) + 1}]
    set segment [expr {$length / $stages}]
    return [expr {45.0 + $stages * (22.0 + 0.04 * $segment + 0.0037 * $segment * $segment)}]
}

# The buffers' part of a chain's delay is 0.6 times as long at the fast corner, and the
# wire's part the same.
proc chain_estimate_fast {length} {
    global repeater_spacing
    set stages [expr {int($length / $repeater_spacing) + 1}]
    set segment [expr {$length / $stages}]
    return [expr {27.0 + $stages * (13.0 + 0.024 * $segment + 0.0037 * $segment * $segment)}]
}

# The tap that puts a pin nearest its target, with bias the chain's measured excess over
# its estimate. Each 100 um of chain counts as 2 ps of error, so that near taps are preferred:
# wire delay does not scale with the corner, and a long chain lands later at FF than at SS.
proc nearest_tap {targets x y biases {exclude {}}} {
    global tap_times tap_times_fast
    lassign $targets target target_fast
    lassign $biases bias bias_fast
    set best ""
    set best_error 1e12
    dict for {net time} $tap_times {
        if {$net in $exclude} continue
        lassign [driver_point $net] tap_x tap_y
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set time_fast [dict get $tap_times_fast $net]
        set error [expr {max(abs($time + [chain_estimate $length] + $bias - $target),
                             abs($time_fast + [chain_estimate_fast $length] + $bias_fast - $target_fast)) + 0.02 * $length}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
}

proc place_buffer {name master x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# chain from a tap to a sink buffer, replacing the sink's earlier chain
proc build_chain {label sink tap} {
    global chains chain_buffer repeater_spacing
    if {[dict exists $chains $label]} {
        foreach buffer [dict get $chains $label buffers] {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    lassign [driver_point $tap] from_x from_y
    lassign [[$sink findITerm A] getAvgXY] found to_x to_y
    set to_x [microns $to_x]
    set to_y [microns $to_y]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int($length / $repeater_spacing) + 1}]
    set buffers {}
    set input $tap
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [place_buffer clkbuf_chain_${label}_$stage $chain_buffer \
            [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
        [$buffer findITerm A] connect $input
        set input [clock_net clkbuf_chain_${label}_${stage}_out]
        [$buffer findITerm Y] connect $input
        lappend buffers $buffer
    }
    [$sink findITerm A] connect $input
    dict set chains $label [dict create tap $tap buffers $buffers length $length]
}

# The clk port's own net has no driver to put a launch buffer beside, and is too early anyway.
# A tap left without loads by the groups is skipped.
proc time_taps {} {
    global taps tap_times tap_times_fast
    set tap_times {}
    set tap_times_fast {}
    foreach net $taps {
        if {[llength [driver_point $net]]} {
            set time [tap_arrival $net]
            if {$time ne ""} {
                dict set tap_times $net $time
                dict set tap_times_fast $net [tap_arrival $net arrival_min_rise]
            }
        }
    }
}

# Every sink lands at a pin: a tile's or memory's clk, a gate's CLK or a leaf buffer's A.
# A macro is off by its pin's arrival against its target, a group by its registers' mean.
proc landing_errors {label means} {
    global landings
    set landing [dict get $landings $label]
    lassign $means mean mean_fast
    if {[dict exists $landing head]} {
        set head [dict get $landing head]
        lassign [group_lead $head] lead lead_fast
        return [list [expr {[group_arrival $head] + $lead - $mean}] [expr {[group_arrival $head arrival_min_rise] + $lead_fast - $mean_fast}]]
    }
    set pin [get_pins [dict get $landing pin]]
    return [list [expr {[get_property $pin arrival_max_rise] + [dict get $landing offset] - $mean}] \
                [expr {[get_property $pin arrival_min_rise] + [dict get $landing offset_fast] - $mean_fast}]]
}
proc worst_error {errors} {
    lassign $errors slow fast
    return [expr {abs($slow) > abs($fast) ? $slow : $fast}]
}
proc landing_arrivals {label} {
    global landings
    set pin [get_pins [dict get $landings $label pin]]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
proc excluded_taps {label} {
    global landings leaf_nets
    if {[dict exists $landings $label head]} {
        return $leaf_nets
    }
    return {}
}

proc label_of {name} {
    return [string map {\\ {} [ {} ] {} . _} $name]
}

# sink buffer beside a pin, driving it on a net of its own
proc add_sink {label iterm x y} {
    global sink_buffer sinks
    set buffer [place_buffer clkbuf_sink_$label $sink_buffer [microns $x] [microns $y]]
    set net [clock_net clkbuf_sink_${label}_out]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend sinks [list $label $buffer]
    return $buffer
}

# group onto a chain, with its target at its gate's or leaf's input
proc add_group {head targets} {
    global landings leaf_nets
    set pin_name [[$head getInst] getName]/[[$head getMTerm] getName]
    set label [label_of [[$head getInst] getName]]
    dict set landings $label [dict create pin $pin_name head $head]
    lassign [$head getAvgXY] found x y
    set buffer [add_sink $label $head $x $y]
    build_chain $label $buffer [nearest_tap $targets [microns $x] [microns $y] {0.0 0.0} $leaf_nets]
}
proc group_targets {head means} {
    lassign $means mean mean_fast
    lassign [group_lead $head] lead lead_fast
    set pin [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]]
    return [list [expr {[get_property $pin arrival_max_rise] - [group_arrival $head] + $mean - $lead}] \
                [expr {[get_property $pin arrival_min_rise] - [group_arrival $head arrival_min_rise] + $mean_fast - $lead_fast}]]
}
proc group_off {head means} {
    global group_window
    lassign $means mean mean_fast
    lassign [group_lead $head] lead lead_fast
    return [expr {abs([group_arrival $head] + $lead - $mean) > $group_window
                  || abs([group_arrival $head arrival_min_rise] + $lead_fast - $mean_fast) > $group_window}]
}

# sink buffers, then chains from the estimate
set sinks {}
set chains {}
set landings {}
set means [register_means]
lassign $means mean mean_fast
time_taps
# Groups beyond the window at either corner are moved onto chains, with targets taken on
# the tree as the builder left it. Balanced at the slow corner alone, branches of delay
# buffers and branches of long wires landed up to 220 ps apart at the fast corner, since
# a wire's delay does not shrink with the corner, and hold repair then took 11,437 buffers.
set moving {}
dict for {head pins} $group_pins {
    if {[group_off $head $means]} {
        lappend moving $head [group_targets $head $means]
    }
}
foreach inst [concat $tiles $memories] {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    # row 1's tiles have their pins in the channel between the tile rows, which holds no cells
    if {$inst in $tiles} {
        set y [dbu [expr {$array_bottom - 3.0}]]
        set offset $tile_insertion
        set offset_fast $tile_insertion_fast
    } else {
        lassign [memory_lead_of [$inst getName]] offset offset_fast
    }
    set label [label_of [$inst getName]]
    dict set landings $label [dict create pin [$inst getName]/clk offset $offset offset_fast $offset_fast]
    set buffer [add_sink $label $pin $x $y]
    build_chain $label $buffer [nearest_tap [list [expr {$mean - $offset}] [expr {$mean_fast - $offset_fast}]] \
        [microns $x] [microns $y] {0.0 0.0}]
}

# groups
foreach {head targets} $moving {
    add_group $head $targets
}
puts "clock groups moved onto chains: [expr {[llength $moving] / 2}]"
detailed_placement
estimate_parasitics -placement

# Taps are chosen again from measured arrivals. The chain's excess over its estimate is
# carried to the other taps, whose chains differ mostly in length. A tap is tried once per
# sink, and each sink goes back to the best tap measured. Groups that the moves push
# beyond the window join in the first four rounds.
set tried {}
set last_round 8
foreach round [lrange {1 2 3 4 5 6 7 8} 0 [expr {$last_round - 1}]] {
    set means [register_means]
    lassign $means mean mean_fast
    time_taps
    set moves {}
    set missed 0
    set joining {}
    if {$round <= 4} {
        dict for {head pins} $group_pins {
            if {[dict exists $landings [label_of [[$head getInst] getName]]]} continue
            if {[group_off $head $means]} {
                lappend joining $head [group_targets $head $means]
            }
        }
    }
    foreach sink $sinks {
        lassign $sink label buffer
        set tap [dict get $chains $label tap]
        set errors [landing_errors $label $means]
        set error [worst_error $errors]
        dict set tried $label $tap $error
        if {abs($error) < 5.0 || $round == $last_round} {
            continue
        }
        incr missed
        set length [dict get $chains $label length]
        set targets {}
        set biases {}
        foreach arrival [landing_arrivals $label] corner_error $errors \
                time [list [dict get $tap_times $tap] [dict get $tap_times_fast $tap]] \
                estimate [list [chain_estimate $length] [chain_estimate_fast $length]] {
            lappend targets [expr {$arrival - $corner_error}]
            lappend biases [expr {$arrival - $time - $estimate}]
        }
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set better [nearest_tap $targets [microns $x] [microns $y] $biases \
            [concat [dict keys [dict get $tried $label]] [excluded_taps $label]]]
        lappend moves $label $buffer $better
    }
    puts [format "chain round %d: %d of %d sinks 5 ps or more from their targets, %d groups joining, register mean %.1f ps, %.1f ps at the fast corner" \
        $round $missed [llength $sinks] [expr {[llength $joining] / 2}] $mean $mean_fast]
    if {![llength $moves] && ![llength $joining]} {
        break
    }
    foreach {label buffer tap} $moves {
        build_chain $label $buffer $tap
    }
    foreach {head targets} $joining {
        add_group $head $targets
    }
    detailed_placement
    estimate_parasitics -placement
}
set moves 0
foreach sink $sinks {
    lassign $sink label buffer
    set best ""
    dict for {tap error} [dict get $tried $label] {
        if {$best eq "" || abs($error) < abs([dict get $tried $label $best])} {
            set best $tap
        }
    }
    if {$best ne [dict get $chains $label tap]} {
        build_chain $label $buffer $best
        incr moves
    }
}
if {$moves} {
    detailed_placement
    estimate_parasitics -placement
}

# Tree buffers whose loads all went to chains are removed, from the leaves up.
set removed 0
set pending [lmap net $taps {$net getName}]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads || [llength [$net getBTerms]]} continue
        lappend next [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set pending $next
}
puts "tree buffers left without loads and removed: $removed"
detailed_placement
estimate_parasitics -placement

# The remaining error is trimmed by the size and threshold of the launch buffer. A swap
# drops the estimate of the buffer's nets, which would then time as bare pins, so they are
# estimated again each time.
proc swap_launch {launch master} {
    replace_cell [$launch getName] $master
    foreach pin {A Y} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [$launch getName]/$pin]]
    }
}
set trims {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    foreach flavour {L R SL} {
        lappend trims BUFx${size}_ASAP7_75t_$flavour
    }
}
set means [register_means]
foreach sink $sinks {
    lassign $sink label buffer
    set launch [lindex [dict get $chains $label buffers] 0]
    set best [[$launch getMaster] getName]
    set best_error [worst_error [landing_errors $label $means]]
    foreach master $trims {
        if {abs($best_error) < 2.0} {
            break
        }
        swap_launch $launch $master
        set error [worst_error [landing_errors $label $means]]
        if {abs($error) < abs($best_error)} {
            set best $master
            set best_error $error
        }
    }
    swap_launch $launch $best
    puts [format "chain trim: %s launches from %s on %s, lands %+.1f ps from its target" \
        $label $best [[dict get $chains $label tap] getName] $best_error]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival, so the constraints are read again.
# Reading them puts back the platform's clock wire model, so M5 is set again to time the
# tree, its repair and the report on the model it was built with.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [register_means]
lassign $means mean mean_fast
dict for {label landing} $landings {
    if {[dict exists $landing head]} continue
    lassign [landing_errors $label $means] error error_fast
    puts [format "sink clock %s lands %+.1f ps from its target at the slow corner and %+.1f ps at the fast" \
        [dict get $landing pin] $error $error_fast]
}
foreach property {arrival_max_rise arrival_min_rise} corner {slow fast} corner_mean $means {
    set spread {}
    set beyond 0
    dict for {head pins} $group_pins {
        set error [expr {[group_arrival $head $property] + [lindex [group_lead $head] [expr {$property eq "arrival_min_rise"}]] - $corner_mean}]
        lappend spread $error
        if {abs($error) > 20.0} {
            incr beyond
            puts [format "clock group %s, %d registers, %+.1f ps from the register mean at the %s corner" \
                [[$head getInst] getName] [llength $pins] $error $corner]
        }
    }
    set spread [lsort -real $spread]
    puts [format "clock groups at the %s corner: %d from %+.1f to %+.1f ps against the register mean %.1f ps, %d beyond 20 ps" \
        $corner [llength $spread] [lindex $spread 0] [lindex $spread end] $corner_mean $beyond]
}
report_clock_latency -include_internal_latency

write_db $::env(TOP_BUILD)/4_1_tree.odb
hold_classes "before repair"

# setup, then hold at the fast corner
# Hold repair stops at the resizer's buffer limit (RSZ-0060) with scan-input misses
# left, so the stage goes on with what it inserted and the rest is reported.
set count [llength [$block getInsts]]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
set repaired [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
    puts "hold repair stopped: $message"
}
puts [format "cells added by setup repair %d, by hold repair %d" \
    [expr {$repaired - $count}] [expr {[llength [$block getInsts]] - $repaired}]]
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/4_cts.odb
