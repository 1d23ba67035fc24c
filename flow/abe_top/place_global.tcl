source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/stitch.tcl
read_db $::env(TOP_BUILD)/2_scan.odb
read_flow_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# The core is mostly macros, so a moderate target density keeps each unit's cells near
# its pins without packing the channels. The buffers of the placer's own timing repair
# are dropped, because it strings scan_en into one long chain before the chains exist.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0
write_db $::env(TOP_BUILD)/3_1_place_global.odb

# scan chains by placement
stitch_top_chains 1600 $::env(TOP_BUILD)/scan_chains.txt
write_db $::env(TOP_BUILD)/3_2_scan_stitch.odb
