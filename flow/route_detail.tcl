# Detailed route from the global-route database (5_1_grt.odb, whose guides it holds); writes 5_route.odb.
# DRT_END_ITER, when set, caps the router's iterations so that a database and its violation report
# land even where the last few violations do not converge; the violations left are then in
# route_drc.rpt and are for the ECO stage's routing pass, or stay listed.
source flow/platform.tcl

read_db $build/5_1_grt.odb

set args [list -output_drc $build/route_drc.rpt -verbose 1 -drc_report_iter_step 10]
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    lappend args -droute_end_iter $::env(DRT_END_ITER)
}
detailed_route {*}$args
check_antennas -report_file $build/antenna_detail.rpt

global_connect
write_db $build/5_route.odb
