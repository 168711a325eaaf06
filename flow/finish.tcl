# Filler cells, supplies and the final database, DEF and netlist
source flow/platform.tcl

# The last ECO round's database: 5_eco.odb, or at the top the second round's
read_db $build/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_eco.odb"}]

# Fill every gap in the rows
# Plain fillers only, since decap cells draw M1 that the router has not seen. Each threshold
# flavour needs its own, so that a gap takes the implant of the cells beside it.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Every instance on VDD and VSS
global_connect
set block [ord::get_db_block]
source flow/check_supplies.tcl

report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
