set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours in the order given to synthesis
set vt_flavours {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

# the kit names its process corners SS, TT and FF; the sessions call them ss, tt and ff
set corner_kit {ss SS tt TT ff FF}

proc vt_lefs {} {
    set lefs {}
    foreach flavour $::vt_flavours {
        set suffix [dict get $::vt_suffix $flavour]
        lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
    }
    return $lefs
}

proc corner_libs {corner} {
    set kit [dict get $::corner_kit $corner]
    set libs {}
    foreach flavour $::vt_flavours {
        foreach group {AO OA SIMPLE} {
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${flavour}_${kit}_nldm_211120.lib.gz
        }
        lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit}_nldm_220122.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit}_nldm_220123.lib
    }
    return $libs
}

# read_platform_libs ss ff: one timing corner each, slow first.
# The kit's RVT FF library is a later release with a few arcs (XOR, XNOR, HAxp5) that the
# SS library lacks, and every cell library has timing groups on outputs, so the warnings
# for both are suppressed.
proc read_platform_libs {args} {
    suppress_message STA 1111
    suppress_message STA 1212
    if {[llength $args] > 1} {
        define_corners {*}$args
        foreach corner $args {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libs [lindex $args 0]] {
            read_liberty $lib
        }
    }
}

proc read_platform_lefs {} {
    read_lef $::tech_lef
    foreach lef [vt_lefs] {
        read_lef $lef
    }
}

# layer parasitics for estimates before routing
proc set_platform_rc {} {
    source $::platform_dir/setRC.tcl
}
