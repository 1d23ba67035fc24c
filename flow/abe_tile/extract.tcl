source flow/common/libs.tcl
source flow/abe_tile/settings.tcl
set_thread_count $::env(TILE_THREADS)

# Extraction orders the wires and drops the router's patches, so it runs in a session
# of its own and the database is not written.
read_db $::env(TILE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TILE_EXTRACT_SPEF)
