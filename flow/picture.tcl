# Picture of a placed level for the documents
source flow/platform.tcl
read_db $build/3_place.odb
save_image -resolution [expr {$level eq "hermit_ppu" ? 0.5 : 0.3}] $::env(PICTURE)
