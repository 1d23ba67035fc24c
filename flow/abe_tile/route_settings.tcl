# clock tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's default
# clock wire. Buffers are LVT, like the flops.
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# repair after the tree
# The hold margin covers the 4 to 6 ps by which flat timing of the engine reads hold
# inside a tile worse than the tile alone. More than that turns the input ports' hold
# buffers into setup misses, since the inputs keep only 20% of the period.
set cts_setup_margin 30
set hold_margin 8
set hold_buffer BUFx2_ASAP7_75t_R

# routing
set layer_adjustment 0.25
# Each threshold flavour has its own implant, so every flavour needs its own fillers.
set fill_cells {}
foreach flavour {L R SL} {
    foreach name {FILLERxp5 FILLER} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
