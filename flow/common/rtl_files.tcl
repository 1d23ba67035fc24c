# yosys -c flow/common/rtl_files.tcl, with RTL_TOP, RTL_DIR and RTL_LIST in the environment
yosys -import

set top $::env(RTL_TOP)
set rtl_dir $::env(RTL_DIR)

# library cells stand as black boxes
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# elaborate from the top, finding modules by file name
read_slang -y $rtl_dir --libext .sv --top $top --keep-hierarchy $rtl_dir/abe_pkg.sv $rtl_dir/$top.sv
hierarchy -top $top

# one module per file, so each module's base name gives its file
set files [list $rtl_dir/abe_pkg.sv]
foreach module [lsort [tee -q -s result.string select -list-mod =A:src]] {
    set path $rtl_dir/[lindex [split $module "\$"] 0].sv
    if {[file exists $path] && $path ni $files} {
        lappend files $path
    }
}

set out [open $::env(RTL_LIST) w]
puts $out [join $files "\n"]
close $out
