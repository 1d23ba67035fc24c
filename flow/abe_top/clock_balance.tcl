source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_1_global_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The chains of the tree were balanced on wires estimated on M5. The global route
# detoured many of them around the crowded band between the rings and the tile array,
# up to five times their length, which moved the register mean from 799 to 974 ps at
# SS and spread the chains' landings from -125 to +250 ps about it. Each chain is moved
# here to a tap that lands it on the mean at both corners with the routed wires, and
# routed again.

# arrivals at the slow corner (late) and at the fast corner (early)
proc pin_arrival {name {property arrival_max_rise}} {
    return [get_property [get_pins $name] $property]
}
proc pin_arrivals {name} {
    set pin [get_pins $name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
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
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc driver_point {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    lassign [$driver getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# register groups, headed by their clock gate or else their leaf buffer, as the tree
# stage formed them
proc head_of {iterm} {
    set net [$iterm getNet]
    set leaf ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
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
        dict lappend group_pins [[$head getInst] getName] $pin
    }
}
proc group_arrival {head_name {property arrival_max_rise}} {
    global group_pins
    set total 0.0
    set pins [dict get $group_pins $head_name]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin $property]}]
    }
    return [expr {$total / [llength $pins]}]
}

# tile insertion delay from its views, and the memories' lead, as in the tree stage
set tile_insertion {}
foreach view [list $::env(TILE_LIB_SS) $::env(TILE_LIB_FF)] {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> delay]} {
        error "the tile's view $view gives no insertion delay"
    }
    lappend tile_insertion $delay
}

# groups made mostly of the broadcast's or the return registers' flops land early, as in
# the tree stage
proc group_lead {head_name} {
    global group_pins
    return [lead_of_registers [lmap pin [dict get $group_pins $head_name] {get_full_name $pin}]]
}

# chains and their landings
# A sink buffer drives a tile's or memory's clk, a gate's CLK or a leaf buffer's input.
set chains {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_sink_(.*)$} [$inst getName] -> label]} continue
    set sink_net [[$inst findITerm Y] getNet]
    # a memory that rides on a group's sink follows the group
    set load ""
    foreach iterm [$sink_net getITerms] {
        if {[$iterm isInputSignal] && ($load eq "" || ![string match fakeram* [[[$iterm getInst] getMaster] getName]])} {
            set load $iterm
        }
    }
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    set landing [dict create sink $inst pin [$load_inst getName]/[[$load getMTerm] getName]]
    if {$master eq "abe_tile"} {
        dict set landing offset $tile_insertion
    } elseif {[string match fakeram* $master]} {
        dict set landing offset [memory_lead_of [$load_inst getName]]
    } elseif {[dict exists $group_pins [$load_inst getName]]} {
        dict set landing head [$load_inst getName]
        dict set landing offset [group_lead [$load_inst getName]]
    } else {
        error "sink buffer [$inst getName] drives [$load_inst getName], which heads no register group"
    }
    set buffers {}
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match "clkbuf_chain_${label}_*" [[$driver getInst] getName]]} break
        set buffers [linsert $buffers 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $buffers]} {
        error "sink buffer [$inst getName] has no chain"
    }
    dict set landing buffers $buffers
    dict set landing tap $net
    dict set chains $label $landing
}
puts "clock chains: [dict size $chains]"

proc landing_errors {label means} {
    global chains
    set landing [dict get $chains $label]
    set errors {}
    foreach property {arrival_max_rise arrival_min_rise} mean $means offset [dict get $landing offset] {
        if {[dict exists $landing head]} {
            lappend errors [expr {[group_arrival [dict get $landing head] $property] + $offset - $mean}]
        } else {
            lappend errors [expr {[pin_arrival [dict get $landing pin] $property] + $offset - $mean}]
        }
    }
    return $errors
}
proc worst_error {errors} {
    lassign $errors slow fast
    return [expr {abs($slow) > abs($fast) ? $slow : $fast}]
}

# Taps are the nets of the ungated tree above the chains: the clk port's net and every
# net that a tree buffer drives from it. Chain and sink nets are not taps, nor are leaf
# nets that head a group, so that no chain can drive its own input.
proc find_taps {} {
    global block chains group_pins
    set heads [dict keys $group_pins]
    set taps {}
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend taps $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![$iterm isInputSignal] || ![regexp {^BUFx\d+f?_ASAP7} [[$inst getMaster] getName]]} continue
            if {[string match clkbuf_chain_* $name] || [string match clkbuf_sink_* $name] || $name in $heads} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $taps
}
proc time_taps {} {
    global tap_times
    set tap_times {}
    foreach net [find_taps] {
        if {![llength [driver_point $net]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set times [pin_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[lindex $times 0] ne ""} {
                    dict set tap_times $net $times
                }
                break
            }
        }
    }
}

# same chain model as the tree stage
set chain_buffer BUFx12_ASAP7_75t_L
set repeater_spacing 100.0
proc chain_estimate {length} {
    global repeater_spacing
    set stages [expr {int($length / $repeater_spacing) + 1}]
    set segment [expr {$length / $stages}]
    return [list [expr {45.0 + $stages * (22.0 + 0.04 * $segment + 0.0037 * $segment * $segment)}] \
                [expr {27.0 + $stages * (13.0 + 0.024 * $segment + 0.0037 * $segment * $segment)}]]
}
proc chain_length {label} {
    global chains
    lassign [driver_point [dict get $chains $label tap]] from_x from_y
    lassign [[[dict get $chains $label sink] findITerm A] getAvgXY] found to_x to_y
    return [expr {abs([microns $to_x] - $from_x) + abs([microns $to_y] - $from_y)}]
}
# The trim at the end can only slow a chain, by up to about trim_reach at SS and
# trim_ratio times less at FF, so a tile's or memory's tap is judged by what the trim
# leaves of its error. A group's is judged as it lands: groups left early pull the
# register mean down, and with it every target, which ran the mean down from 633 to
# 600 ps over six rounds.
set trim_reach 50.0
set trim_ratio 1.8
proc landing_cost {label slow fast} {
    global chains trim_reach trim_ratio
    if {[dict exists $chains $label head]} {
        return [expr {max(abs($slow), abs($fast))}]
    }
    set best 1e12
    for {set delay 0.0} {$delay <= $trim_reach} {set delay [expr {$delay + 5.0}]} {
        set best [expr {min($best, max(abs($slow + $delay), abs($fast + $delay / $trim_ratio)))}]
    }
    return $best
}

# A tap's chain delay is taken as measured where the chain has been on it before, and
# otherwise from the estimate plus the present chain's excess over its own estimate.
proc choose_tap {label errors} {
    global chains tap_times chain_delays
    set tap [dict get $chains $label tap]
    set sink [dict get $chains $label sink]
    set arrivals [pin_arrivals [$sink getName]/A]
    set targets [lmap arrival $arrivals error $errors {expr {$arrival - $error}}]
    set excess {0.0 0.0}
    if {[dict exists $tap_times $tap]} {
        set excess [lmap arrival $arrivals time [dict get $tap_times $tap] estimate [chain_estimate [chain_length $label]] {
            expr {$arrival - $time - $estimate}
        }]
    }
    lassign [[$sink findITerm A] getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set best $tap
    set best_errors $errors
    set best_cost [expr {[landing_cost $label {*}$errors] + 0.02 * [chain_length $label]}]
    dict for {net times} $tap_times {
        if {$net eq $tap} continue
        lassign [driver_point $net] tap_x tap_y
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {[dict exists $chain_delays $label $net]} {
            set delays [dict get $chain_delays $label $net]
        } else {
            set delays [lmap estimate [chain_estimate $length] bias $excess {expr {$estimate + $bias}}]
        }
        set predicted [lmap time $times delay $delays target $targets {expr {$time + $delay - $target}}]
        set cost [expr {[landing_cost $label {*}$predicted] + 0.02 * $length}]
        if {$cost < $best_cost} {
            set best $net
            set best_errors $predicted
            set best_cost $cost
        }
    }
    return [list $best $best_cost $best_errors]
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

# Chain buffers get the round in their names, since the router still holds the old
# ones' guides until the incremental route ends.
proc build_chain {label tap round} {
    global chains chain_buffer repeater_spacing
    set sink [dict get $chains $label sink]
    set old_tap [dict get $chains $label tap]
    foreach buffer [dict get $chains $label buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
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
        set name clkbuf_chain_${label}_r${round}_$stage
        set buffer [place_buffer $name $chain_buffer \
            [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
        [$buffer findITerm A] connect $input
        set input [clock_net ${name}_out]
        [$buffer findITerm Y] connect $input
        lappend buffers $buffer
    }
    [$sink findITerm A] connect $input
    dict set chains $label buffers $buffers
    dict set chains $label tap $tap
}

proc report_landings {tag} {
    global chains
    set means [register_means]
    foreach corner {slow fast} mean $means index {0 1} {
        set errors {}
        dict for {label landing} $chains {
            lappend errors [lindex [landing_errors $label $means] $index]
        }
        set errors [lsort -real $errors]
        set beyond 0
        foreach error $errors {
            if {abs($error) > 20.0} {
                incr beyond
            }
        }
        puts [format "%s, %s corner: register mean %.1f ps, chain landings %+.1f to %+.1f ps, %d of %d beyond 20 ps" \
            $tag $corner $mean [lindex $errors 0] [lindex $errors end] $beyond [llength $errors]]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# The balance keeps the platform's resistance, to which its chain estimate is fitted. With
# the scaled values of layer_rc.tcl, eight rounds in top-route-11 left the chains at -152.6
# to +104.0 ps from their targets at SS (-57.8 to +83.6 ps after the second round).
estimate_parasitics -global_routing
report_landings "global route"

proc landing_score {} {
    global chains
    set means [register_means]
    set beyond 0
    set worst 0.0
    dict for {label landing} $chains {
        set error [expr {abs([worst_error [landing_errors $label $means]])}]
        if {$error > 20.0} {
            incr beyond
        }
        set worst [expr {max($worst, $error)}]
    }
    return [list $beyond $worst]
}
proc better_score {score best} {
    lassign $score beyond worst
    lassign $best best_beyond best_worst
    return [expr {$beyond < $best_beyond || ($beyond == $best_beyond && $worst < $best_worst)}]
}

# Each round moves a chain only where another tap promises at least move_gain ps less
# error than its own, counting the trim, and a chain may return to a tap it has left.
# Forced onto a tap it had not yet tried, every chain beyond the window moved each round
# and the landings spread again after the third.
set window 10.0
set move_gain 5.0
set last_round 8
set chain_delays {}
set best_score {}
for {set round 1} {1} {incr round} {
    set means [register_means]
    time_taps
    set score [landing_score]
    if {![llength $best_score] || [better_score $score $best_score]} {
        set best_score $score
        set best_round [expr {$round - 1}]
        set best_taps [dict map {label landing} $chains {[dict get $landing tap] getName}]
    }
    if {$round > $last_round} break
    set current {}
    dict for {label landing} $chains {
        set tap [dict get $landing tap]
        dict set current $label [landing_errors $label $means]
        if {[dict exists $tap_times $tap]} {
            dict set chain_delays $label $tap [lmap arrival [pin_arrivals [[dict get $landing sink] getName]/A] \
                time [dict get $tap_times $tap] {expr {$arrival - $time}}]
        }
    }

    set moves {}
    dict for {label landing} $chains {
        set tap [dict get $landing tap]
        set errors [dict get $current $label]
        set cost [landing_cost $label {*}$errors]
        if {$cost < $window} continue
        lassign [choose_tap $label $errors] better better_cost
        if {$better ne $tap && $better_cost < $cost + 0.02 * [chain_length $label] - $move_gain} {
            lappend moves $label $better
        }
    }
    puts [format "balance round %d: %d of %d chains moved" $round [expr {[llength $moves] / 2}] [dict size $chains]]
    if {![llength $moves]} break
    global_route -start_incremental
    foreach {label tap} $moves {
        build_chain $label $tap $round
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_balance_$round.rpt
    estimate_parasitics -global_routing
    report_landings "balance round $round"
}

# best round
puts [format "best round %d: %d chains beyond 20 ps, worst %.1f ps" $best_round {*}$best_score]
set moves {}
dict for {label tap_name} $best_taps {
    if {[[dict get $chains $label tap] getName] ne $tap_name} {
        lappend moves $label [$block findNet $tap_name]
    }
}
if {[llength $moves]} {
    global_route -start_incremental
    foreach {label tap} $moves {
        build_chain $label $tap best
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_balance_best.rpt
    estimate_parasitics -global_routing
    report_landings "best round restored"
}

set means [register_means]
dict for {label landing} $chains {
    lassign [landing_errors $label $means] slow fast
    puts [format "untrimmed chain %s on %s: %+.1f ps at SS, %+.1f ps at FF" $label [[dict get $landing tap] getName] $slow $fast]
}

# The rest is trimmed by the size and threshold of each chain's launch and sink
# buffers, on chains beyond trim_window. A swap drops the estimate of the buffer's
# nets, and estimate_parasitic_net then times them on placement wires, 6 to 10 ps off
# the global route's. So each master is judged by its change from the same buffer
# timed that way, added to the routed error. A group is timed at its head pin, since its
# registers move with it.
proc swap_buffer {buffer master} {
    replace_cell [$buffer getName] $master
    foreach pin {A Y} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [$buffer getName]/$pin]]
    }
}
proc head_arrivals {label} {
    global chains
    return [pin_arrivals [dict get $chains $label pin]]
}
set trims {}
foreach size {2 3 4 5 6f 8 12 16f 24} {
    foreach flavour {L R SL} {
        lappend trims BUFx${size}_ASAP7_75t_$flavour
    }
}
set trim_window 8.0
set means [register_means]
set routed_errors [dict map {label landing} $chains {landing_errors $label $means}]
set trimmed {}
dict for {label landing} $chains {
    set errors [dict get $routed_errors $label]
    set best_error [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}]
    if {$best_error < $trim_window} continue
    foreach buffer [list [lindex [dict get $landing buffers] 0] [dict get $landing sink]] {
        set original [[$buffer getMaster] getName]
        swap_buffer $buffer $original
        set base [head_arrivals $label]
        set best $original
        set best_errors $errors
        foreach master $trims {
            swap_buffer $buffer $master
            set trial [lmap error $errors old $base new [head_arrivals $label] {expr {$error + $new - $old}}]
            set error [expr {max(abs([lindex $trial 0]), abs([lindex $trial 1]))}]
            if {$error < $best_error - 1.0} {
                set best $master
                set best_error $error
                set best_errors $trial
            }
        }
        swap_buffer $buffer $best
        set errors $best_errors
        if {$best ne $original} {
            dict set trimmed $buffer [list $original $best]
        }
        if {$best_error < 2.0} break
    }
    puts [format "chain trim: %s from %+.1f/%+.1f to %+.1f/%+.1f ps expected, launch %s, sink %s" $label \
        {*}[dict get $routed_errors $label] {*}$errors \
        [[[lindex [dict get $landing buffers] 0] getMaster] getName] [[[dict get $landing sink] getMaster] getName]]
}
puts "chain trim: [dict size $trimmed] buffers resized"
dict for {buffer masters} $trimmed {
    replace_cell [$buffer getName] [lindex $masters 0]
}
global_route -start_incremental
dict for {buffer masters} $trimmed {
    replace_cell [$buffer getName] [lindex $masters 1]
}

# tree buffers left without loads, from the leaves up
set removed 0
set pending [lmap net [find_taps] {$net getName}]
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_balance_9.rpt
estimate_parasitics -global_routing

check_placement -verbose
report_landings "balanced"
set means [register_means]
set out [open $reports/clock_balance.txt w]
dict for {label landing} $chains {
    lassign [landing_errors $label $means] slow fast
    puts $out [format "%s %+.1f %+.1f %s" $label $slow $fast [[dict get $landing tap] getName]]
}
close $out
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/clock_balance_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/clock_balance_setup.rpt
write_db $::env(TOP_BUILD)/5_1_clock_balance.odb
