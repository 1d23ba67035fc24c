source $::env(TOP_ROOT)/flow/common/checks.tcl
read_db $::env(TOP_BUILD)/2_pdn.odb

# Swap every DFFHQN of the top for the SDFH of the same size and threshold flavour.
# The tiles and SRAMs are blocks and clock gates keep their own cells. The masters differ
# in their pin lists, so each flop is rebuilt under its own name, with SE on scan_en and
# SI left open for stitching after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(SDFH|ICG)} $master_name] || ![$master isSequential]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

check_supplies {VDD VSS}
write_db $::env(TOP_BUILD)/2_scan.odb
