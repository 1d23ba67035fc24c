source $::env(TOP_FLOW)/libraries.tcl
set_thread_count $::env(TOP_THREADS)

# Extraction orders the wires and drops the router's patches, so it runs in a session
# of its own and the database is not written.
read_db $::env(TOP_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_SPEF)
