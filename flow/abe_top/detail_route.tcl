source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(TOP_FLOW)/route_settings.tcl
set_thread_count $::env(TOP_THREADS)
read_db $::env(TOP_BUILD)/5_2_broadcast.odb
set reports $::env(TOP_BUILD)/reports

# The top routes against the routed tile's abstract. Its pins and outline are those the
# placement used; only the blockages, drawn from the tile's own wires, grow. The routed
# abstract is read as a library of its own and swapped in under every tile instance.
set route_lef $reports/abe_tile_routed.lef
file copy -force $::env(TILE_ROUTE_LEF) $route_lef
read_lef -library $route_lef
set routed_tile [[[ord::get_db] findLib abe_tile_routed] findMaster abe_tile]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "abe_tile" && $master ne $routed_tile} {
        if {![$inst swapMaster $routed_tile]} {
            error "the routed tile abstract does not fit [$inst getName]"
        }
    }
}

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The router's passes: top-route-2 held it to one (81,254 violations left after 98
# minutes) so that the top reached its sign-off at all; with the band cleared it runs to
# convergence, and TOP_ROUTE_PASSES caps it.
set route_passes 24
if {[info exists ::env(TOP_ROUTE_PASSES)]} {
    set route_passes $::env(TOP_ROUTE_PASSES)
}
# A report after every pass keeps the map of each pass, also of a run that is stopped.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_passes -verbose 1
# Fillers go in after the router, as the platform's own flow does. Placed before it, with
# the decaps, they stalled the tile's detailed route at 5,800 violations after three
# passes of 40 minutes. Decaps are left out, since after routing they can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $reports/antenna.rpt
write_db $::env(TOP_BUILD)/5_route.odb
