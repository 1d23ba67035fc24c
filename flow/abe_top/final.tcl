source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_3_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
# The floorplan placed the tiles as the tile's early abstract, and the detailed route
# swapped the routed tile's abstract in under every tile (a library of its own). The
# early master, used by no cell since, still answered to the name abe_tile first, so
# the sign-off's macros check of top-signoff-4 compared the early implant obstructions
# with the routed LEF (11 differences). An unused master of that name is taken out.
set tile_masters {}
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster abe_tile]
    if {$master ne "NULL"} {
        lappend tile_masters $master
    }
}
if {[llength $tile_masters] > 1} {
    foreach master $tile_masters {
        set in_use 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getMaster] eq $master} {
                set in_use 1
                break
            }
        }
        if {!$in_use} {
            puts "final: unused tile master of library [[$master getLib] getName] taken out"
            odb::dbMaster_destroy $master
        }
    }
}
# global_connect skips cells marked dont_touch (ODB-0383), so the broadcast tree's
# buffers, created by the tree stage and kept out of repair, reached this stage with
# their supply pins open (5,640 in top-route-13). Their mark is lifted for the
# connection and set again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "final: supplies connected on [llength $kept] dont_touch cells"
check_supplies {VDD VSS}

# Every port's net carries the port's name. The scan stitch hangs a tile chain's scan_out
# port on its last flop's output, while the tile's own net keeps the port's name, and a
# netlist then needs an assign between the two nets, which the project's netlist readers
# (the scan-shift check among them) do not take.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        $other rename "[string map {[ _ ] {}} $name]_inner"
    }
    $net rename $name
    incr renamed
}
puts "port nets renamed: $renamed"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(TOP_BUILD)/6_final.v

# extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
read_spef $::env(TOP_BUILD)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(TOP_BUILD)/reports/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(TOP_BUILD)/reports/final_hold.rpt
