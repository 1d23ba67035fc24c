source flow/common/libs.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/abe_tile/settings.tcl
set_thread_count 4

read_platform_libs ss ff
read_db $build_dir/2_2_pdn.odb

scan_swap_flops scan_en
check_supplies {VDD VSS} unplaced

write_db $build_dir/2_3_scan.odb
