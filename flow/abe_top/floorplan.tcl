source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl

read_verilog $::env(TOP_NETLIST)
link_design abe_top
read_flow_constraints

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# macro views
set tile_master [find_master abe_tile]
set kv_master [find_master fakeram_256x128]
set ring_master [find_master fakeram7_64x256]
set acc_master [find_master fakeram7_256x256]
set tile_side [master_width $tile_master]
set kv_width [master_width $kv_master]
set kv_height [master_height $kv_master]
set ring_width [master_width $ring_master]
set ring_height [master_height $ring_master]
set acc_width [master_width $acc_master]
set acc_height [master_height $acc_master]

set tiles [instances_of abe_tile]
set kv_rams [instances_of fakeram_256x128]
set rings [instances_of fakeram7_64x256]
set accumulators [instances_of fakeram7_256x256]
if {[llength $tiles] != 8 || [llength $rings] != 8 || [llength $kv_rams] != 2 || [llength $accumulators] != 2} {
    error "expected 8 tiles, 8 rings, 2 K/V and 2 accumulator SRAMs"
}

# die size
# The height stacks the logic rows, the rings, a band of rows between the rings and tile
# row 0, and the two tile rows. The aspect ratio then gives the width, unless the north
# row (K/V column and channel, four tiles, accumulator channel and column) needs more,
# and the K/V and accumulator channels take what the width leaves. Over the rings only M6
# runs east to west, so the band above them carries that traffic on M2 and M4 too, and
# holds the repeaters of the nets that reach the tiles.
set margin [expr {4 * $row_height}]
set tile_channel 8.0
set memory_channel 20.0
set logic_min 25.0
set tile_band 10.8
set aspect 1.8
set array_width [expr {4 * $tile_side + 3 * $tile_channel}]
set array_height [expr {2 * $tile_side + $tile_channel}]
set north_width [expr {2 * $margin + $kv_width + $memory_channel + $array_width + $memory_channel + $acc_width}]
set stack_height [expr {2 * $margin + $logic_min + $ring_height + $tile_band + $array_height}]
set die_height [expr {max($north_width / $aspect, $stack_height)}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set memory_channel [expr {($die_width - 2 * $margin - $kv_width - $array_width - $acc_width) / 2}]
set logic_height [expr {floor(($die_height - 2 * $margin - $ring_height - $tile_band - $array_height) / $row_height - 3) * $row_height}]
set ring_pitch [expr {($die_width - 2 * $margin) / 8}]
set ring_channel [expr {$ring_pitch - $ring_width}]
puts [format "die %.3f x %.3f um, memory channels %.2f um, logic rows %.2f um, ring channels %.2f um, tile band %.2f um" \
    $die_width $die_height $memory_channel $logic_height $ring_channel $tile_band]
if {$ring_channel < 14.0} {
    error "ring channels of [format %.2f $ring_channel] um hold no rows"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# south band
# Every ring has its own channel on its west side, where its pins face. Macro corners
# sit on the row and site grid.
set core_left $margin
set core_right [expr {$die_width - $margin}]
set ring_bottom [expr {$margin + [snap $logic_height $row_height]}]
set array_bottom [expr {$margin + ceil(($ring_bottom + $ring_height + $tile_band - $margin) / $row_height) * $row_height}]
set array_left [expr {$margin + [snap [expr {$kv_width + $memory_channel}] $site_width]}]

# Tile t stands in row t / 4 and column t % 4. The RTL numbers the rings in placement
# order from west to east, and the two tiles of a column feed the two rings below it.
foreach tile $tiles {
    set index [instance_index $tile]
    set x [expr {$array_left + [snap [expr {($index % 4) * ($tile_side + $tile_channel)}] $site_width]}]
    set y [expr {$array_bottom + [snap [expr {($index / 4) * ($tile_side + $tile_channel)}] $row_height]}]
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation R0
}
foreach ring $rings {
    set slot [instance_index $ring]
    set x [expr {$core_left + [snap [expr {$slot * $ring_pitch + $ring_channel}] $site_width]}]
    place_macro -macro_name [$ring getName] -location [list $x $ring_bottom] -orientation R0
}

# west column: the K/V buffer, mirrored so that its pins face the tiles
set y $array_bottom
foreach ram $kv_rams {
    place_macro -macro_name [$ram getName] -location [list $core_left $y] -orientation MY
    set y [expr {$y + ceil($kv_height / $row_height) * $row_height}]
}

# east column: the accumulators, pins facing west
set y $array_bottom
foreach ram $accumulators {
    set x [expr {$core_right - ceil($acc_width / $site_width) * $site_width}]
    place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
    set y [expr {$y + ceil($acc_height / $row_height) * $row_height}]
}
foreach inst [concat $tiles $rings $kv_rams $accumulators] {
    $inst setPlacementStatus FIRM
}
set array_box [instances_box $tiles]
if {[lindex $array_box 3] > $die_height - $margin} {
    error "the tile array runs past the core"
}

# rows
# Rows under 14 um get no tap, so they are removed, which also empties the channels
# between tile columns. The channel between the tile rows is kept free of cells by
# a blockage, because the top reaches row 1's pins through it.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
remove_rows_in {*}$array_box $halo

# pin strip
# Row 0's 431 M5 pins per tile face the band. Their wires come down through M2 to M4
# right under the tile edge, where top-route-2 had its densest router violations (2,338
# in one 20 um window), so the eight rows under the tiles are removed.
set pin_strip [expr {8 * $row_height}]
lassign $array_box array_x1 array_y1 array_x2
set strip_top [expr {$array_y1 - $halo}]
remove_rows_in [expr {$array_x1 - $halo}] [expr {$strip_top - $pin_strip}] [expr {$array_x2 + $halo}] $strip_top 0.0
odb::dbBlockage_create $block {*}[lmap value $array_box {dbu $value}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# channel mouths
# Soft blockages keep the global placer out of the first microns in front of every
# SRAM pin edge, where all of its pin wires leave on M4, and out of the mouths where
# the K/V and accumulator channels meet the south band. The legalizer may still use them.
set pin_clearance 2.0
foreach ram [concat $rings $kv_rams $accumulators] {
    lassign [pin_edge_box $ram $pin_clearance] x1 y1 x2 y2
    soft_blockage $x1 $y1 $x2 $y2
}
set mouth 6.0
soft_blockage [expr {$core_left + $kv_width}] $array_bottom $array_left [expr {$array_bottom + $mouth}]
soft_blockage [expr {$array_left + $array_width}] $array_bottom [expr {$core_right - $acc_width}] [expr {$array_bottom + $mouth}]

# pins
# The stream pins take the middle of the south edge in the router's interleaved byte
# order. Everything else enters on the west edge beside the logic rows and ring 0's channel.
set stream_pins {in_valid in_ready}
for {set byte 0} {$byte < 32} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend stream_pins "in_data\[[expr {8 * $byte + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend stream_pins "out_data\[[expr {8 * $byte + $bit}]\]"
    }
}
lappend stream_pins out_valid out_ready
set stream_pitch [expr {8 * 0.048}]
set x [expr {$die_width / 2 - $stream_pitch * ([llength $stream_pins] - 1) / 2}]
foreach name $stream_pins {
    place_pin -pin_name $name -layer M5 -location [list [snap_track $x 0.012 0.048] 0] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $stream_pitch}]
}

check_pin_order $stream_pins south

set west_pins {}
foreach group {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hrdata hresp
               rst_n clk scan_en test_mode scan_in scan_out} {
    lappend west_pins {*}[port_bits $group]
}
set west_pitch [expr {4 * 0.048}]
set y [expr {$margin + 3.0}]
foreach name $west_pins {
    place_pin -pin_name $name -layer M4 -location [list 0 [snap_track $y 0.012 0.048]] -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}
if {$y > $array_bottom} {
    error "west pins run past the south band"
}
check_pin_order $west_pins west

check_macros
report_design_area
write_db $::env(TOP_BUILD)/2_floorplan.odb
