# The platform's layer resistances come from a correlation on small blocks. On the routed
# top of top-route-10, the clock arrivals at FF from extraction were 30.5 ps later than the
# global route's estimate on average and spread 10.5 ps about that (the accumulator's value
# memory 45 ps beyond the mean), so the balance and the hold repair worked on arrivals that
# the routed wires did not keep. With M2 to M7 at 1.45 times the platform's resistance, the
# same global route estimated the arrivals of all 14,484 clk registers at FF 4.7 ps later
# than extraction on average, spread 6.5 ps about that (1.6 ps and 9.4 ps at SS). The
# platform's own values are read again and scaled here rather than copied.
set layer_resistance_scale 1.45
rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
    set layer ""
    if {[dict exists $args -layer]} {
        set layer [dict get $args -layer]
    }
    if {[regexp {^M[2-7]$} $layer] && [dict exists $args -resistance]} {
        dict set args -resistance [expr {[dict get $args -resistance] * $::layer_resistance_scale}]
    }
    platform_set_layer_rc {*}$args
}
source $::platform_dir/setRC.tcl
rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc
report_layer_rc
