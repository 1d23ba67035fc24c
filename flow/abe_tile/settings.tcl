set design abe_tile
set build_dir build/abe_tile
set netlist $build_dir/synth.v
set flow_sdc constraints/abe_tile.func.sdc

# floorplan
set start_utilization 0.60
set core_margin 1.08
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M5
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# The top's M8 straps run east-west across every M5 strap pair and land on it through
# stacked vias. The offset puts both straps of a pair on M5 track centres.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.76
set strap_offset 2.868

# scan
set chain_limit 1600

# placement
# Setup is repaired with 80 ps in hand for the clock tree's skew and the routed wires.
set place_density 0.68
set setup_margin 80

# cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
