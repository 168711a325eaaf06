# Views of the routed level for the one above: abstract LEF, parasitics and a timing model of one corner
source flow/platform.tcl

set corner_tag $::env(CORNER)
set database [expr {[info exists ::env(VIEW_DATABASE)] ? $::env(VIEW_DATABASE) : "final.odb"}]
read_db $build/$database
set ::env(TIMING_MODEL) 1

if {$database eq "final.odb"} {
    # Parasitics extracted from the routed wires, with the kit's only rule set and the platform's
    # cut resistances. OpenSTA times the session on them only once they are read back: the views
    # before this read none, so their clock tree paths and arcs came from pin loads alone (the fast
    # view gave 72 to 83 ps of insertion where the partition's sign-off reads about 110 to 137 ps).
    set_cut_resistances
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/views/$level.$corner_tag.spef
    read_spef $build/views/$level.$corner_tag.spef

    # Port budgets are measured from the mean clock arrival, so the constraints are read on the
    # extracted tree. The timing model leaves out the SDC's driving cell.
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set_propagated_clock [all_clocks]
} else {
    # A placed database has no tree and no wires, so its views rest on ideal clocks and estimates
    set_layer_parasitics
    read_sdc constraints/$level.sdc
    estimate_parasitics -placement
}

if {$corner_tag eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
    if {$database eq "final.odb"} {
        file copy -force $build/views/$level.$corner_tag.spef $build/views/$level.spef
    }
}
write_timing_model -library_name ${level}_$corner_tag $build/views/${level}_$corner_tag.lib
