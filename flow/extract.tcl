# Parasitics of a routed database, one SPEF for each corner (openroad). Extraction changes the wires in the
# session's database, so it runs apart from any later routing.
source flow/backend_setup.tcl
set_thread_count $threads
read_db $::env(EXTRACT_ODB)
file mkdir $::env(EXTRACT_DIR)
extract_corners $::env(EXTRACT_DIR)
