# Port buffers, clock tree and timing repair with propagated clocks
source flow/platform.tcl

read_db $build/3_place.odb
set_dont_use $dont_use_cells
set_layer_parasitics
read_sdc constraints/$level.sdc
set top_layer [expr {$level eq "camera_partition" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# Mode pins
# The mode pins are left free for the rest of this session, so that buffering sees the scan enable
# net and hold repair sees the shift paths into SI, whose checks hold only while SE is high.
# Sign-off holds the pins in each mode by case analysis, and the top gives the scan enable four
# core cycles, so its setup to the SE pins is not repaired here.
proc free_mode_pins {} {
    set ports [get_ports -quiet {test_mode scan_en mbist_enable}]
    unset_case_analysis $ports
    set_false_path -setup -from [get_ports -quiet scan_en]
}
free_mode_pins

# Tie cells, one beside each load
# Synthesis ties the 15 constant ret_data outputs to one net, which joined distinct nets of the
# top inside the partition (four shorts in the top's LVS).
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# Port buffers
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# Memory clock pins off the tree
# The tree builder gives macros a tree of their own, which reaches them well ahead of the
# registers. They are taken off here and joined to the register tree's leaves afterwards.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend memory_clock_pins $pin
        $pin disconnect
    }
}

# Clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets

# Memories on the register tree
# Each memory gets a buffer of its own beside its clock pin, fed from the same net as the nearest
# leaf buffer, so that it is clocked with the registers around it and its 25 fF load stays off the
# leaves.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
set memory_index 0
foreach pin $memory_clock_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best_distance inf
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $buffer
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    set name [[$pin getInst] getName]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $name/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_memory_$memory_index -net_name clknet_memory_$memory_index
    incr memory_index
}
detailed_placement

# Propagated clocks, and port budgets read again against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
free_mode_pins
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/cts_skew.rpt
report_clock_latency -digits 1 >> $build/cts_skew.rpt
report_wns -digits 3 > $build/cts_before_repair.rpt
report_tns -digits 3 >> $build/cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $build/cts_before_repair.rpt

# Setup, then hold at both corners
# Hold is repaired with 15 ps beyond the 8 ps uncertainty. Timing inside the top reads 4 to 6 ps
# worse than the block alone, and routing moves hold by a few more.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 25
detailed_placement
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
