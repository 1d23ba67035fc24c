yosys -import

set top $::env(DESIGN_NAME)
set out $::env(UNIT_SIZE_OUT)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# cells and macros
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_liberty -overwrite -setattr liberty_cell \
  -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)

# sources, read as the flow reads them
set slang_args [list -j 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
lappend slang_args {*}$::env(DESIGN_FILES) $::env(CLKGATE_MAP_FILE)
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $cell
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# one module for each instance of the top
setattr -set keep_hierarchy 1 $top/c:*
flatten
hierarchy -check -top $top

# The flow flattens before its first synth pass. Here the instances stay apart, and
# -hieropt carries constants and unused outputs across their ports as flattening would.
synth -top $top -hieropt -run :fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -hieropt -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Tcl's own rename hides the yosys command of that name, so it goes through yosys.
yosys rename -wire
opt -purge

# registers and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# The flow buffers the feedthroughs of its one flat module, so only the top's are buffered here.
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS) $top

check -assert -mapped
tee -q -o $out/stat.txt stat {*}$lib_args
tee -q -o $out/stat.json stat -json {*}$lib_args
write_verilog -noattr -nohex -nodec $out/abe_top_units.v
select $top
write_json -selected $out/top.json
