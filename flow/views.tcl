# Views of the placed partition for the top: abstract LEF and a timing model of one corner
source flow/platform.tcl

read_db $build/3_place.odb
set_layer_parasitics
set ::env(TIMING_MODEL) 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

set corner_tag $::env(CORNER)
if {$corner_tag eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner_tag $build/views/${level}_$corner_tag.lib
