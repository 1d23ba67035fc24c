# The netlist takes the form of the signoff export: cells without a signal pin are left
# out, and the tree builder's escaped slashes are made plain.
read_db $::env(FLAT_DB)
set block [ord::get_db_block]

set named [concat [$block getInsts] [$block getNets]]
foreach one $named {
    if {[regsub -all {\\/} [$one getName] / plain]} {
        $one rename $plain
    }
}

set used {}
foreach inst [$block getInsts] {
    dict set used [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $used] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}

file mkdir [file dirname $::env(FLAT_NETLIST)]
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "wrote $::env(FLAT_NETLIST) from $::env(FLAT_DB), without [join $physical {, }]"
