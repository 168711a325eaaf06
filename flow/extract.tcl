# Parasitics of a routed database, written to a SPEF for a later session
# The extraction drops the router's patches from the database in memory, so it runs in a session
# of its own that writes no database.
source flow/platform.tcl

read_db $build/$::env(DATABASE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
