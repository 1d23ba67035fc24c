source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/3_place.odb
read_flow_constraints
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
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
proc tap_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    error "tap [$net getName] has no load"
}
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set mean [register_mean]

# the tap whose arrival is nearest a target, among those within reach of a pin
proc nearest_tap {taps target x y reach} {
    set best ""
    set best_error 1e12
    foreach net $taps {
        set driver [lindex [$net getITerms] 0]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} {
            continue
        }
        set error [expr {abs([tap_arrival $net] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no tap within [microns $reach] um of ([microns $x], [microns $y])"
    }
    return $best
}

# Each tile and memory gets a clock buffer of its own beside its pin, driven from the tap
# whose arrival puts the pin where it belongs. A tile's registers then arrive at the mean
# of the top's, allowing for the tile's insertion delay from its slow view. A memory is
# clocked 20 to 40 ps ahead of the registers (DR-8). The choice is corrected twice by the
# arrival measured with the buffer and its wires in place.
set file [open $::env(TILE_LIB_SS)]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> tile_insertion]} {
    error "the tile's slow view gives no insertion delay"
}
puts "tile insertion delay $tile_insertion ps"
set memory_lead 30.0
set sink_buffer BUFx12_ASAP7_75t_L
set buffer_delay 35.0
set reach [dbu 100]
set array_bottom [lindex [instances_box $tiles] 1]

proc sink_offset {inst} {
    global tiles tile_insertion memory_lead
    if {$inst in $tiles} {
        return $tile_insertion
    }
    return $memory_lead
}

set sinks {}
foreach inst [concat $tiles $memories] {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    # row 1's tiles have their pins in the channel between the tile rows, which holds no cells
    if {$inst in $tiles} {
        set y [dbu [expr {$array_bottom - 3.0}]]
    }
    set name "clkbuf_sink_[string map {\\ {} [ {} ] {} . _} [$inst getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sink_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend sinks [list $inst $buffer]
}
detailed_placement

# Taps are looked for near each buffer, since a long unbuffered branch would slow the
# tap's own registers too.
foreach sink $sinks {
    lassign $sink inst buffer
    lassign [[$buffer findITerm A] getAvgXY] found x y
    [$buffer findITerm A] connect [nearest_tap $taps [expr {$mean - [sink_offset $inst] - $buffer_delay}] $x $y $reach]
}
detailed_placement
estimate_parasitics -placement

foreach round {1 2} {
    set mean [register_mean]
    foreach sink $sinks {
        lassign $sink inst buffer
        set error [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + [sink_offset $inst] - $mean}]
        if {abs($error) < 10.0} {
            continue
        }
        set input [$buffer findITerm A]
        set tap [$input getNet]
        lassign [$input getAvgXY] found x y
        set better [nearest_tap $taps [expr {[tap_arrival $tap] - $error}] $x $y $reach]
        $input disconnect
        $input connect $better
    }
    estimate_parasitics -placement
}

# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean]
foreach sink $sinks {
    set inst [lindex $sink 0]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "sink clock %s %.1f ps, lands %.1f ps from its target against the register mean %.1f ps" \
        [$inst getName] $arrival [expr {$arrival + [sink_offset $inst] - $mean}] $mean]
}
report_clock_latency -include_internal_latency

write_db $::env(TOP_BUILD)/4_1_tree.odb

# setup, then hold at the fast corner
# Hold repair stops at the resizer's buffer limit (RSZ-0060) with scan-input misses
# left, so the stage goes on with what it inserted and the rest is reported.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/4_cts.odb
