source $::env(TOP_FLOW)/libraries.tcl
source $::env(TOP_FLOW)/query.tcl
read_db $::env(TOP_BUILD)/3_place.odb

# function mode as sign-off times it, scan shift held off
read_sdc_strict $::env(TOP_SDC)
set_platform_rc
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# setup at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/setup_ss.txt
report_checks -path_delay max -corner ss -format end -group_path_count 200 -digits 1 > $reports/setup_ss_ends.txt

# hold at the fast corner, clocks still ideal
report_worst_slack -min -digits 1
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/hold_ff.txt

# area and threshold mix
report_design_area
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts [format "threshold mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
write_def $reports/3_place.def

# static drop at default activity, fed over every M9 strap
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -error_file $reports/ir_$net.txt
}

# global-route trial, with the capacity that the flow's global route holds back
# Overflow is counted again inside the south band (rings and their channels), where
# every ring's pins leave on M4.
source $::env(TOP_FLOW)/route_settings.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set rings [instances_box [instances_of fakeram7_64x256]]
lassign $rings band_x1 band_y1 band_x2 band_y2
set total 0
set in_band 0
if {[file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            incr total
            if {$x2 > $band_x1 && $x1 < $band_x2 && $y2 > $band_y1 - 5 && $y1 < $band_y2 + 5} {
                incr in_band
            }
        }
    }
    close $file
}
puts "global-route trial: $total congested tiles, $in_band of them in the south band"
