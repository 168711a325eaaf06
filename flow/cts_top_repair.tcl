# hermit_ppu timing repair on the built and balanced clock trees
source flow/platform.tcl

read_db $build/4_2_balanced.odb
set_dont_use $dont_use_cells
set_layer_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/modes.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
free_mode_pins
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_wns -digits 3 > $build/cts_before_repair.rpt
report_tns -digits 3 >> $build/cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $build/cts_before_repair.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 >> $build/cts_before_repair.rpt

# Setup and hold in func, with the gated clocks named (FLOW_GATED_CLOCKS)
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
hold_scan_inputs_as_in_shift
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
detailed_placement

# Hold with test_mode at 1
repair_hold_test_mode 15 -placement
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $build/cts_test_mode.rpt

check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build/cts_hold.rpt
report_wns -digits 3 > $build/cts_summary.rpt
report_tns -digits 3 >> $build/cts_summary.rpt
report_worst_slack -min -digits 3 >> $build/cts_summary.rpt
report_design_area
report_clock_skew -digits 1 >> $build/cts_skew.rpt

global_connect
write_db $build/4_cts.odb
