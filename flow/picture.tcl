# Picture of a placed level for the documents
source flow/platform.tcl
read_db $build/3_place.odb
save_image -resolution 0.25 $::env(PICTURE)
