# clock tree
# Clock wires are estimated on M5. Buffers are LVT, like the flops.
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The tree builder treats the 126 clock gates on the root net as macros and by default
# groups them four at a time within 215 um, which gave their tree 600 um of wire per sink
# and the registers a mean latency of 870 ps at SS. Groups of eight within 40 um gave
# 786 ps and 60 ps better setup and hold before repair.
set cts_options {-macro_clustering_max_diameter 40 -macro_clustering_size 8}

# Clock plan: leads, in ps at SS and at FF, by which sinks land ahead of the register mean.
# The broadcast's output flops drive 256 bits into all eight tiles, whose slow views ask
# up to 186 ps of setup at bc_data (-137 ps into tile 7 in top-route-4), so groups made
# mostly of them land early, at the cost of setup into them from the K/V buffer.
set broadcast_lead {60.0 35.0}
# A ring's return registers take the tiles' rt_data straight from the tile's output
# registers. In the tile's FF view rt_data comes 204 ps after the clk pin, 28 ps after
# its largest insertion (176 ps), so a return register at the mean sees the tile's data
# 28 ps after its edge, against 8 ps of uncertainty, about 5 ps of hold and about 28 ps
# of derate net of the common path (the worst hold path of top-signoff-2): 13 ps short
# at the mean and more at a group's late edge. That class took most of the top's hold
# buffers (1,261 of the failing endpoints of top-signoff-2, at -57.5 ps, and the hold
# chains in the band window where the detailed route stalled). The groups land 40 ps
# early at FF and 50 ps at SS, like the broadcast's, paid for from setup into their D
# pins (+370 ps at SS in top-signoff-2).
set return_lead {50.0 40.0}
# Memories land ahead of the registers by the memory lead: their views ask 50 ps of hold
# at every corner. A ring's memory takes its write data from the ring's return
# registers, so it leads by the return lead more, which keeps that hold check where it
# was; setup into the ring memories had +302 ps at SS in top-signoff-2, and hold from
# their read data +36 ps at FF, the one check that the extra lead tightens.
set memory_lead {45.0 35.0}
proc memory_lead_of {name} {
    global memory_lead return_lead
    if {[string match {g_ring*u_ring.u_ram.u_ram} $name]} {
        return [lmap a $memory_lead b $return_lead {expr {$a + $b}}]
    }
    return $memory_lead
}
# the lead of a register group from its registers' full names: the broadcast's or the
# return registers', where they make half the group or more
proc lead_of_registers {names} {
    global broadcast_lead return_lead
    set broadcast 0
    set return 0
    foreach name $names {
        if {[string match {u_broadcast.bc_*} $name]} {
            incr broadcast
        } elseif {[string match {g_ring*.u_ring.return_data*} $name]} {
            incr return
        }
    }
    if {2 * $broadcast >= [llength $names]} {
        return $broadcast_lead
    }
    if {2 * $return >= [llength $names]} {
        return $return_lead
    }
    return {0.0 0.0}
}

# repair after the tree
set cts_setup_margin 20
# The top keeps 4 ps, half the tile's, because its hold repair already reaches the
# resizer's buffer limit.
set hold_margin 4

# routing
set min_routing_layer M2
set max_routing_layer M7
# Clock nets route on M4 to M7. Free to use M2 to M4, the global router detoured chains
# through the band under the tile array (62 um of placement as 350 um of wire), which
# moved their arrivals by up to 255 ps. On M5 to M7 alone, the global route of
# top-route-5 had not converged after 17 extra iterations (12 in top-route-4), so M4,
# the lowest layer that runs east-west above the cells' pins, is given back.
set min_clock_layer M4
# Capacity held back by layer. With 25% of M2 and M3 and 15% of M4 held back, the global
# route of top-route-4 had no overflow, yet its detailed route left 97,945 violations
# after the first pass, nearly all on M2 to M4 wherever there are cells (top-detail-1):
# the router cannot realize three quarters of those tracks beside the cells' pins and
# the rails' stacks. M2 and M3 are now held back by half and M4 by 30% (the platform's own
# global-route script holds back a quarter of every layer).
set layer_adjustments {M2 0.5 M3 0.5 M4 0.3 M5 0.2 M6 0.15 M7 0.15}
# Each threshold flavour has its own implant, so every flavour needs its own fillers.
set fill_cells {}
foreach flavour {L R SL} {
    foreach name {FILLERxp5 FILLER} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
