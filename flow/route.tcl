# Global route, repair on global-route estimates and antennas; writes 5_1_grt.odb with the guides.
# Detailed routing is the next stage (flow/route_detail.tcl), so that it restarts from this database.
source flow/platform.tcl

read_db $build/4_cts.odb
set_dont_use $dont_use_cells
set_layer_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set top_layer [expr {$level eq "camera_partition" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Mode pins free for hold repair, as in the clock tree stage
source flow/modes.tcl
free_mode_pins

# Layer adjustments
# A trial at a flat 0.25 put 60% of the demand on M2 and M3 (26% and 33% used) and left M5 and M6
# under 7%. Every cell pin is reached through M2 and M3, so their room is kept for pin access and
# the long wires are pushed up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-$top_layer 0.10

global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_wns -digits 3 > $build/route_before_repair.rpt
report_tns -digits 3 >> $build/route_before_repair.rpt
report_worst_slack -min -digits 3 >> $build/route_before_repair.rpt
# At the top, the routed wires of the third layout showed 246 slew violations that the estimates
# had not, so the top repairs with the ECO stage's margins here, ahead of detailed routing
if {$level eq "hermit_ppu"} {
    repair_design -slew_margin 15 -cap_margin 10
} else {
    repair_design
}
repair_timing -setup -setup_margin 5 -repair_tns 100
hold_scan_inputs_as_in_shift
repair_timing -hold -hold_margin 12 -max_buffer_percent 25

repair_hold_test_mode 12 -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

# Antennas
# The technology LEF states no antenna rules, so the check should find nothing. Repair runs only
# where it finds something.
if {[check_antennas -report_file $build/antenna_global.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

estimate_parasitics -global_routing
report_wns -digits 3 > $build/route_global.rpt
report_tns -digits 3 >> $build/route_global.rpt
report_worst_slack -min -digits 3 >> $build/route_global.rpt
report_design_area
write_guides $build/route.guide
write_db $build/5_1_grt.odb
