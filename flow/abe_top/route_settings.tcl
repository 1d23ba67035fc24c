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
