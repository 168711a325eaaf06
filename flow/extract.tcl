# Parasitics of a routed database, written to a SPEF for a later session
# The extraction drops the router's patches from the database in memory, so it runs in a session
# of its own that writes no database.
source flow/platform.tcl

read_db $build/$::env(DATABASE)
# The second ECO round extracts as sign-off does, with the platform's cut resistances; the first
# rounds of both levels ran without them and are kept so
if {[info exists ::env(CUT_RESISTANCES)] && $::env(CUT_RESISTANCES)} {
    set_cut_resistances
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
