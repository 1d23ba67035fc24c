source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/abe_tile/settings.tcl
set_thread_count 4

read_platform_lefs
read_platform_libs ss ff
read_verilog $netlist
link_design $design

set ::tile_scan_free 1
read_sdc_strict $flow_sdc

# core for the synthesized cells at the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set site [[[ord::get_db] findMaster $tap_master] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# square core, rounded up to whole rows, which are also whole sites
set side [expr {sqrt($cell_area / $start_utilization)}]
set side [expr {int(ceil($side / $row_height)) * $row_height}]
if {$side % $site_width} {
    error "core side $side is not a whole number of sites"
}
set margin [expr {round($core_margin * $dbu)}]
set die_side [expr {$side + 2 * $margin}]
set die_um [expr {double($die_side) / $dbu}]
set core_low [expr {double($margin) / $dbu}]
set core_high [expr {double($margin + $side) / $dbu}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_um $die_um] \
    -core_area [list $core_low $core_low $core_high $core_high]
source $platform_dir/openRoad/make_tracks.tcl

# synthesis figures, and the record for the floorplan check
set cell_area_um [expr {double($cell_area) / $dbu / $dbu}]
set core_area_um [expr {pow(double($side) / $dbu, 2)}]
lassign [flavour_counts] cells flavours
set flops [llength [all_registers -edge_triggered -cells]]
set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "synthesis: %d cells, %d flops, %.1f um2, SLVT %.1f%%" $cells $flops $cell_area_um $slvt]
puts [format "floorplan: core %.3f um square, die %.3f um, starting utilization %.2f%%" \
    [expr {double($side) / $dbu}] $die_um [expr {100.0 * $cell_area_um / $core_area_um}]]
set record [open $build_dir/floorplan.json w]
puts $record [format {{"synth_cells": %d, "synth_flops": %d, "synth_slvt_percent": %.2f, "synth_cell_area_um2": %.3f, "core_area_um2": %.3f}} \
    $cells $flops $slvt $cell_area_um $core_area_um]
close $record

# pin slots: every M5 track along the south edge, clear of the corners and of the
# power straps, so that no pin sits below a strap end. pdngen centres a strap on its offset.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [$block findTrackGrid $layer]
set strap_zones {}
set strap_pitch_dbu [expr {round($strap_pitch * $dbu)}]
set strap_start [expr {$margin + round(($strap_offset - $strap_width / 2) * $dbu)}]
set strap_pair [expr {round((2 * $strap_width + $strap_spacing) * $dbu)}]
set clearance [expr {round(0.15 * $dbu)}]
for {set x $strap_start} {$x < $margin + $side} {incr x $strap_pitch_dbu} {
    lappend strap_zones [expr {$x - $clearance}] [expr {$x + $strap_pair + $clearance}]
}
set edge_clearance [expr {round(2.0 * $dbu)}]
set slots {}
foreach x [$tracks getGridX] {
    if {$x < $edge_clearance || $x > $die_side - $edge_clearance} {
        continue
    }
    set free 1
    foreach {low high} $strap_zones {
        if {$x >= $low && $x <= $high} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend slots $x
    }
}

# ports by name, bits in ascending order
proc ports {block names} {
    set list {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $port]
            } elseif {[regexp {^(.+)\[(\d+)\]$} $port -> base index] && $base eq $name} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} {
            error "no port named $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend list [lindex $bit 1]
        }
    }
    return $list
}

# broadcast in the middle with clk at the centre and the test and reset pins beside it,
# return bus at the east end
set data_bits [ports $block bc_data]
set half [expr {[llength $data_bits] / 2}]
set west [concat [lrange $data_bits 0 [expr {$half - 1}]] \
    [ports $block {ld_load ld_pair bc_kind bc_beat bc_dot bc_dot_index scan_in scan_en rst}]]
set east [concat [ports $block {test_mode scan_out bc_upd bc_upd_index bc_first bc_stage bc_stage_index}] \
    [lrange $data_bits $half end]]
set return_bus [ports $block {rt_valid rt_stage rt_data}]

set placed [concat $west clk $east $return_bus]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}

# widest stride, in slots, that fits the plan
set centre 0
for {set index 0} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index] - $die_side / 2) < abs([lindex $slots $centre] - $die_side / 2)} {
        set centre $index
    }
}
set gap 8
set stride 0
foreach candidate {4 3 2} {
    set first [expr {$centre - $candidate * [llength $west]}]
    set last [expr {$centre + $candidate * ([llength $east] + $gap + [llength $return_bus] - 1)}]
    if {$first >= 0 && $last < [llength $slots]} {
        set stride $candidate
        break
    }
}
if {!$stride} {
    error "the south edge has too few free M5 tracks for [llength $placed] pins"
}

set pin_width [$layer getWidth]
set pin_length [expr {4 * [$layer getPitchX]}]
set pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
set pin_y [expr {double($pin_length) / 2 / $dbu}]
proc put_pin {name slot} {
    global slots dbu pin_layer pin_size pin_y
    set x [expr {double([lindex $slots $slot]) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
        -pin_size $pin_size -force_to_die_boundary
}

set slot [expr {$centre - $stride * [llength $west]}]
foreach name $west {
    put_pin $name $slot
    incr slot $stride
}
put_pin clk $centre
set slot [expr {$centre + $stride}]
foreach name $east {
    put_pin $name $slot
    incr slot $stride
}
incr slot [expr {$stride * ($gap - 1)}]
foreach name $return_bus {
    put_pin $name $slot
    incr slot $stride
}
puts "pins: [llength $placed] on the south edge, $stride free $pin_layer tracks apart"

# well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

write_db $build_dir/2_1_floorplan.odb
