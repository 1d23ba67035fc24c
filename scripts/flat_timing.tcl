set started [clock milliseconds]
cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need {kind path} {
    if {![file readable $path]} {
        error "missing $kind: $path"
    }
}

proc capture {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc ps {value} {
    if {abs($value) > 1e20} {
        return "none"
    }
    return [format %.1f $value]
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc on_memory {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    string match fakeram* [[[$pin instance] cell] name]
}

# Path ends are freed by the next search, so their facts are taken at once.
proc find_paths {args} {
    lmap end [find_timing_paths {*}$args] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        dict create slack [get_property $end slack] start [plain_name $start] end [plain_name $finish] \
            memory [expr {[on_memory $start] || [on_memory $finish]}]
    }
}

proc worst_path {paths} {
    lindex [lsort -real -index 1 $paths] 0
}

proc worst_slack {paths} {
    if {![llength $paths]} {
        return none
    }
    ps [dict get [worst_path $paths] slack]
}

proc path_rows {paths count} {
    lmap path [lrange [lsort -real -index 1 $paths] 0 [expr {$count - 1}]] {
        format "%9s  %s -> %s%s" [ps [dict get $path slack]] [dict get $path start] [dict get $path end] \
            [expr {[dict get $path memory] ? "  (memory path, estimate)" : ""}]
    }
}

proc write_lines {path lines {access w}} {
    set file [open $path $access]
    puts $file [join $lines \n]
    close $file
}

proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} {
        return 1
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return $loads
}

proc read_parasitics {spef args} {
    if {[catch {read_spef {*}$args $spef} message]} {
        error "reading $spef: $message"
    }
}

if {[catch {

# session
set mode [setting FLAT_MODE func]
set corner [string tolower [setting FLAT_CORNER ss]]
set spef_corner [string toupper $corner]
set out_dir [setting FLAT_OUT build/flat_timing]
set run_dir $out_dir/${mode}_$corner
set no_spef [setting FLAT_NO_SPEF 0]
set top_out [setting FLAT_TOP_OUT build/signoff/abe_top]
set tile_out [setting FLAT_TILE_OUT build/signoff/abe_tile]
set top_netlist [setting FLAT_TOP_NETLIST $top_out/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST $tile_out/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_out/parasitics/$spef_corner.spef]
set tile_spef [setting FLAT_TILE_SPEF $tile_out/parasitics/$spef_corner.spef]
set tile_synth [setting FLAT_TILE_SYNTH build/abe_tile/synth.v]
set sdc constraints/abe_top.$mode.sdc
set loops [expr {$mode eq "func" && $corner eq "ss"}]
file mkdir $run_dir
sta::set_thread_count [setting FLAT_THREADS 4]

if {$corner ni {ss ff}} {
    error "corner $corner is neither ss nor ff"
}
need constraints $sdc
need "top netlist" $top_netlist
need "tile netlist" $tile_netlist
if {!$no_spef} {
    need "top parasitics" $top_spef
    need "tile parasitics" $tile_spef
}
if {$loops} {
    need "tile synthesis netlist" $tile_synth
}

if {$no_spef} {
    set banner "NO PARASITICS: every wire is taken as zero (no SPEF read). These are development figures, not sign-off figures."
} else {
    set banner "parasitics: $top_spef at the top, $tile_spef in every tile"
}
puts $banner

# standard cells
# libs.tcl is written for openroad, whose message filter also takes the tool's name.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} { suppress_msg $id }
}
source flow/common/libs.tcl
suppress_message STA 1111
suppress_message STA 1212

# The kit's clock gate has a falling CLK to GCLK arc on the condition ENA or SE, and
# once case analysis makes that condition true (a gate held open in shift), it disables
# the default arc, so no rising edge passes. Copies without the condition are read, as
# in the signoff timing.
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
foreach lib [corner_libs $corner] {
    need library $lib
    if {[string match *_SEQ_* [file tail $lib]] && [file extension $lib] eq ".lib"} {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            set lib $liberty_dir/[file tail $lib]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
    }
    read_liberty $lib
}

# memories, typical view only
set memory_names {fakeram_256x128 fakeram7_64x256 fakeram7_256x256}
foreach name $memory_names {
    need library $platform_dir/lib/NLDM/$name.lib
    read_liberty $platform_dir/lib/NLDM/$name.lib
}

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes abe_top]} {
    error "abe_top does not link from $top_netlist and $tile_netlist"
}
set tile_cells [get_cells -filter "ref_name == abe_tile" *]
if {![llength $tile_cells]} {
    error "abe_top has no abe_tile instance"
}
set tiles [lsort -dictionary [lmap cell $tile_cells {plain_name $cell}]]
set memory_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "linked abe_top: [sta::network_leaf_instance_count] cells, [llength $tiles] tiles, [llength $memory_cells] memories"

# parasitics
if {!$no_spef} {
    read_parasitics $top_spef
    foreach tile $tiles {
        read_parasitics $tile_spef -path $tile
    }

    # Only loaded nets count, as in the signoff check. A driver with no load (an open
    # output, a dummy clock load) has no wire to extract.
    set listing [capture report_parasitic_annotation -report_unannotated]
    set section ""
    set missing {}
    set floating 0
    foreach line [split $listing \n] {
        if {[string match "Found * partially unannotated drivers." $line]} {
            set section partial
        } elseif {[string match "Found * unannotated drivers." $line]} {
            set section whole
        } elseif {[regexp {^ (\S.*)$} $line -> name]} {
            if {$section eq "partial" || [has_loads $name]} {
                lappend missing $name
            } else {
                incr floating
            }
        }
    }
    if {$section ne "partial"} {
        error "no annotation counts from report_parasitic_annotation"
    }
    if {[llength $missing]} {
        write_lines $run_dir/unannotated.txt $missing
        error "[llength $missing] loaded nets have no or partial parasitics, drivers listed in $run_dir/unannotated.txt"
    }
    puts "parasitics on every loaded net ($floating drivers without a load have none)"
}

# constraints, with the tree built so that clocks are propagated and the port delays
# count from the mean arrival
set ::clock_tree_built 1
set ideal_ports [setting FLAT_IDEAL_CLOCK_PORTS ""]
if {$ideal_ports ne ""} {
    # Development only: a placed top has no clock tree, and its clock ports would drive every
    # top flop and tile clock root through one net. They are read without a driving cell.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports [lmap port [lindex $args end] {
            if {[get_full_name $port] in $::ideal_ports} continue
            set port
        }]
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    set banner "$banner\nIDEAL CLOCK PORTS: $ideal_ports have no driving cell, because the top has no clock tree yet."
    puts $banner
}
set sdc_messages [string trim [capture read_sdc $sdc]]
set sdc_warnings [regexp -all -line {^Warning} $sdc_messages]
if {$sdc_messages ne ""} {
    puts $sdc_messages
}
if {$ideal_ports ne ""} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

# The memories have a typical view alone. Their arcs get 10% early and late in place of
# the 5% on every other cell. The SDC sets the same values, and this keeps them if it changes.
set memory_lib_cells [get_lib_cells [lmap name $memory_names {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $memory_lib_cells
set_timing_derate -late 1.10 -cell_delay $memory_lib_cells

set report $run_dir/timing.rpt
write_lines $report [list "flat timing of abe_top, $mode mode, $spef_corner corner" $banner \
    "top netlist $top_netlist" "tile netlist $tile_netlist, at [join $tiles {, }]" "constraints $sdc"]
if {$sdc_messages ne ""} {
    write_lines $report [list "" "messages while reading the constraints" $sdc_messages] a
}

# accumulate loops
# The loop registers are every register of an abe_dot_accumulator instance, found by module
# path in the synthesized tile as the tile's own stage reports do. The feedback column
# keeps the accumulator bits alone.
if {$loops} {
    source flow/common/report.tcl
    set loop_paths [module_instance_paths $tile_synth abe_tile abe_dot_accumulator*]
    if {![llength $loop_paths]} {
        error "no abe_dot_accumulator instance in $tile_synth"
    }
    set loop_names {}
    foreach loop $loop_paths {
        dict set loop_names $loop [expr {[string match *score* $loop] ? "S" : [string match *gradient* $loop] ? "dP" : $loop}]
    }

    set members {}
    set feedback {}
    foreach cell [all_registers -cells] {
        set name [plain_name $cell]
        foreach tile $tiles {
            if {[string first $tile/ $name] != 0} {
                continue
            }
            set inner [string range $name [string length $tile/] end]
            foreach loop $loop_paths {
                if {[string first $loop/ $inner] == 0} {
                    dict lappend members "$tile $loop" $cell
                    if {[string first {accumulator[} [string range $inner [string length $loop/] end]] == 0} {
                        dict lappend feedback "$tile $loop" $cell
                    }
                }
            }
            break
        }
    }

    set rows {}
    set worst {}
    set negative {}
    foreach tile $tiles {
        foreach loop $loop_paths {
            set key "$tile $loop"
            if {![dict exists $members $key] || ![dict exists $feedback $key]} {
                error "no loop registers found under $tile/$loop"
            }
            set row [list $tile [dict get $loop_names $loop] [llength [dict get $members $key]]]
            foreach {kind registers} [list module [dict get $members $key] feedback [dict get $feedback $key]] {
                set path [worst_path [find_paths -path_delay max -from $registers -to $registers -group_path_count 1]]
                if {$path eq ""} {
                    error "no timing path found in the loop $tile/$loop ($kind registers)"
                }
                set slack [dict get $path slack]
                if {$slack < 0} {
                    dict incr negative $kind
                }
                if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $slack $tile $loop]
                }
                lappend row [ps $slack]
                if {$kind eq "module"} {
                    set through "[string range [dict get $path start] [string length $tile/] end] -> [string range [dict get $path end] [string length $tile/] end]"
                }
            }
            lappend rows [format "%-18s %-4s %9d %12s %13s  %s" {*}$row $through]
        }
    }

    set count [llength $rows]
    set verdicts {}
    foreach {kind label} {module "all registers of the accumulator" feedback "accumulator bits to accumulator bits"} {
        lassign [dict get $worst $kind] slack tile loop
        set failing [expr {[dict exists $negative $kind] ? [dict get $negative $kind] : 0}]
        lappend verdicts [format "%-38s %s, worst %s ps in %s %s" "${label}:" \
            [expr {$failing ? "NOT ALL POSITIVE, $failing of $count loops negative" : "all $count loops positive"}] \
            [ps $slack] $tile [dict get $loop_names $loop]]
    }

    set loop_report $out_dir/accumulate_loops.rpt
    set lines [list "accumulate loops of every abe_tile instance in abe_top, func mode, SS corner, setup slack" $banner \
        "clocks propagated from the top's clock ports through the clock trees of the netlists" "" \
        [format "%-18s %-4s %9s %12s %13s  %s" instance loop registers "all (ps)" "feedback (ps)" "worst path of all registers"]]
    set lines [concat $lines $rows [list ""] $verdicts]
    write_lines $loop_report $lines
    puts [join [lrange $lines 4 end] \n]

    foreach {kind label} {module "all registers" feedback "accumulator bits"} {
        lassign [dict get $worst $kind] slack tile loop
        set registers [dict get [expr {$kind eq "module" ? $members : $feedback}] "$tile $loop"]
        write_lines $loop_report [list "" "worst loop path, $label, $tile/$loop"] a
        report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded \
            -fields {input_pin fanout capacitance slew} -digits 1 >> $loop_report
    }
}

# figures
set figures [list mode $mode corner $spef_corner parasitics [expr {$no_spef ? "none" : "spef"}] sdc_warnings $sdc_warnings]
foreach {side label} {max setup min hold} {
    lappend figures ${label}_wns_ps [ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend figures ${label}_tns_ps [ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    lappend figures ${label}_failing [sta::endpoint_violation_count $side]
    set paths [find_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    lappend figures ${label}_worst_memory [expr {[llength $paths] && [dict get [worst_path $paths] memory]}]
    dict set worst_paths $label [path_rows $paths 5]
}

# paths across the tile boundary
set into_tiles [get_pins -of_objects $tile_cells -filter "direction == input"]
set out_of_tiles [get_pins -of_objects $tile_cells -filter "direction == output"]
foreach {side label} {max setup min hold} {
    foreach {direction pins} [list into $into_tiles out_of $out_of_tiles] {
        set paths [find_paths -path_delay $side -through $pins -group_path_count 3 -endpoint_path_count 1]
        lappend figures ${direction}_tiles_${label}_ps [worst_slack $paths]
        dict set worst_paths "$label ${direction}_tiles" [path_rows $paths 3]
    }
}

# paths to and from the memories, all estimates
foreach {side label} {max setup min hold} {
    set paths [concat [find_paths -path_delay $side -from $memory_cells -group_path_count 1] \
        [find_paths -path_delay $side -to $memory_cells -group_path_count 1]]
    lappend figures memory_${label}_ps [worst_slack $paths]
}

write_lines $run_dir/figures.txt [lmap {key value} $figures {format "%-24s %s" $key $value}]
set lines {}
dict for {label rows} $worst_paths {
    lappend lines "$label:" {*}[lmap row $rows {string cat "  " $row}]
}
write_lines $run_dir/paths.txt $lines

# report
write_lines $report [list "" "figures (ps; a memory path is an estimate)" \
    {*}[lmap {key value} $figures {format "  %-24s %s" $key $value}] "" "worst paths" {*}$lines] a

write_lines $report [list "" "worst setup paths"] a
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin fanout capacitance slew} -digits 1 >> $report
write_lines $report [list "" "worst hold paths"] a
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin fanout capacitance slew} -digits 1 >> $report
foreach {side label} {max setup min hold} {
    write_lines $report [list "" "worst $label path into a tile"] a
    report_checks -path_delay $side -through $into_tiles -format full_clock_expanded \
        -fields {input_pin fanout capacitance slew} -digits 1 >> $report
    write_lines $report [list "" "worst $label path out of a tile"] a
    report_checks -path_delay $side -through $out_of_tiles -format full_clock_expanded \
        -fields {input_pin fanout capacitance slew} -digits 1 >> $report
}
check_setup -verbose > $run_dir/check_setup.rpt

lappend figures seconds [expr {([clock milliseconds] - $started) / 1000}]
write_lines $run_dir/figures.txt [list [format "%-24s %s" seconds [lindex $figures end]]] a
puts [join [lmap {key value} $figures {format "%-24s %s" $key $value}] \n]

} message]} {
    puts "flat_timing: $message"
    exit 1
}
exit 0
