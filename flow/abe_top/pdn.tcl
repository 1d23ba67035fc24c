source $::env(TOP_ROOT)/flow/common/checks.tcl
source $::env(TOP_FLOW)/query.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, M5 straps over the cells, and a mesh on M8 and M9 that carries power
# only. There are no M6 or M7 straps, so both stay free for the wires that reach over
# the tiles. M8 lands on M5 through stacked vias; the cut pitches keep V6 and V8 arrays
# within the deck's spacing. The thin rails set the drop in the dense logic rows: with
# M5 every 10.8 um and the mesh every 21.6 um the placed top dropped 7% at the slow
# corner, and with 2.7 and 10.8 it dropped 1.1%.
set mesh_pitch 10.8
set mesh_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is 56 tracks and the offset puts every strap centre on a track. The stacks
# from the rails then snap their M3 and M4 pads to the tracks (-ongrid), so the router
# keeps a regular grid next to the straps.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 1.38
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
# Landing arrays stop at 8 cuts: a taller one gives an M6 pad over the deck's 0.64 um
# limit (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's supply pins are its vertical M5 straps. Every M8 strap that crosses a tile
# lands on them, so each strap is fed at most one mesh pitch apart.
define_pdn_grid -name tile -macro -cells abe_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# SRAMs
# Their supply pins are M4 rails across the whole macro. M5 straps over each macro pick
# them up and meet the mesh on M8.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
# The macros are not placed on the M5 track grid, so the straps are snapped to tracks.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.0 -snap_to_grid
# The cut pitch gives this via a name of its own. At the default pitch it is called
# VIA45_1_2_58_58 like a via in the tile's GDS that has a smaller M4 pad, and the stream-out
# merges the two into one cell, which puts these 96 nm pads into the tiles.
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch 0.06
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# V7 arrays cut back to the V6 rows
# Where an M5 strap ends inside an M8 strap, the M8_M7 rule fits one cut more than the
# M7_M6 rule below it. That end cut has no M7 beyond it (V7.M7.EN.1), so the array is
# rebuilt with the V6 row count, whose M7 pad then encloses every cut.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set v6_rows {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M6"} {
                dict set v6_rows [$sbox getViaXY] [[[$sbox getBlockVia] getViaParams] getNumCutRows]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M7" || ![dict exists $v6_rows [$sbox getViaXY]]} continue
            set rows [dict get $v6_rows [$sbox getViaXY]]
            set params [$via getViaParams]
            if {[$params getNumCutRows] <= $rows} continue
            set name [$via getName]_rows$rows
            set trimmed [$block findVia $name]
            if {$trimmed eq "NULL"} {
                $params setNumCutRows $rows
                set trimmed [odb::dbVia_create $block $name]
                $trimmed setViaGenerateRule [$via getViaGenerateRule]
                $trimmed setViaParams $params
            }
            lassign [$sbox getViaXY] x y
            odb::dbSBox_create $swire $trimmed $x $y [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
        }
    }
}

check_supplies {VDD VSS}

# mesh landings on the tiles
# Every M5 strap of every tile must be fed by stacked vias no more than the mesh pitch
# apart. The landing heights are written out, because the tile's own drop analysis is
# fed at the same points.
set landing_limit 30.0
set landings {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M5"} {
                lappend landings [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
}
file mkdir $::env(TOP_BUILD)/reports
set out [open $::env(TOP_BUILD)/reports/tile_landings.txt w]
puts $out "tile net strap_x_um landing_y_um (from the tile's origin)"
foreach tile [instances_of abe_tile] {
    set box [$tile getBBox]
    foreach net_name {VDD VSS} {
        set straps {}
        foreach iterm [$tile getITerms] {
            if {[[$iterm getMTerm] getName] ne $net_name} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set x [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
                    dict set straps $x {}
                }
            }
        }
        dict for {x unused} $straps {
            set rows {}
            foreach landing $landings {
                lassign $landing net landing_x landing_y
                if {$net eq $net_name && abs($landing_x - $x) < [dbu 0.2] && $landing_y > [$box yMin] && $landing_y < [$box yMax]} {
                    lappend rows $landing_y
                }
            }
            set edges [concat [$box yMin] [lsort -integer -unique $rows] [$box yMax]]
            for {set i 1} {$i < [llength $edges]} {incr i} {
                if {[microns [expr {[lindex $edges $i] - [lindex $edges [expr {$i - 1}]]}]] > $landing_limit} {
                    error "[$tile getName] $net_name strap at [microns $x] um is fed more than $landing_limit um apart"
                }
            }
            puts $out [format "%s %s %.3f %s" [$tile getName] $net_name [microns [expr {$x - [$box xMin]}]] \
                [lmap y [lsort -integer -unique $rows] {format %.3f [microns [expr {$y - [$box yMin]}]]}]]
        }
    }
}
close $out
puts "mesh lands on every tile strap at most $landing_limit um apart"
write_db $::env(TOP_BUILD)/2_pdn.odb
