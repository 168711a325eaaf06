# hermit_ppu clock trees, built with the partitions, memories and test clock muxes held off
#
# core_clk feeds the clock controller and its four phase gates. Gate 0 clocks the spine (about
# 16,100 registers), partition 0 and, in the test modes, the reg_clk and tck branches through
# their muxes; gates 1 to 3 clock one partition and its two reset pipe flops each. The tree
# builder would make the partitions, the memories and the mux inputs leaves of the spine's tree,
# and would balance gates 1 to 3 against gate 0, so those pins are disconnected here and hung
# back by flow/cts_top_balance.tcl.
source flow/platform.tcl

read_db $build/3_place.odb
set_dont_use $dont_use_cells
set_layer_parasitics
read_sdc constraints/$level.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Mode pins held as in func; only the scan enable is free, so that buffering sees its net and hold
# repair sees the shift paths into SI. The registered scan enable has four core cycles in the test
# modes, and the tree stage repairs no setup, so setup from scan_en is cut here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
free_scan_enable

# Phase gates at the middle of the four partitions' clock pins
# The placer puts the gates wherever the controller's few nets pull them, once 300 um from two
# of the partitions, whose chains then arrived 46 ps late. From the middle each is about 160 um.
set pin_x 0
set pin_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "camera_partition"} {
        set box [[$inst findITerm clk] getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 8}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 8}]
    }
}
puts "phase gates moved to [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}] um"
for {set k 0} {$k < 4} {incr k} {
    [$block findInst u_clock_control.u_phase_gate$k.u_icg] setLocation $pin_x $pin_y
}

# Tie cells, one beside each load
# Synthesis leaves one tie cell of each kind, and the first sign-off run read up to 0.46 ns of
# slew on the reset synchronizers' and the TAP's tied pins.
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# Port buffers and design repair
# test_mode is held by case analysis, and both commands pass over a net held constant; the first
# sign-off run read 1.95 ns of slew at the clock muxes' selects, so it is freed here.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Pins taken off the tree builder's nets
proc net_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    return [[$inst findITerm $pin_name] getNet]
}
set gates {}
for {set k 0} {$k < 4} {incr k} {
    lappend gates u_clock_control.u_phase_gate$k.u_icg
}
set gate_nets {}
foreach gate $gates {
    lappend gate_nets [net_of $gate GCLK]
}
set held_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend held_pins [list memory [$inst findITerm clk] [[$inst findITerm clk] getNet]]
    } elseif {$master eq "camera_partition"} {
        lappend held_pins [list partition [$inst findITerm clk] [[$inst findITerm clk] getNet]]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^g_partition_reset\\?\[([1-3])\\?\]\.reset_pipe} [$inst getName]]} {
        lappend held_pins [list reset [$inst findITerm CLK] [[$inst findITerm CLK] getNet]]
    }
}
foreach mux {u_clock_control.u_reg_clock_mux.u_mux u_clock_control.u_tck_mux.u_mux} {
    set inst [$block findInst $mux]
    lappend held_pins [list mux [$inst findITerm B1] [[$inst findITerm B1] getNet]]
}
foreach held $held_pins {
    [lindex $held 1] disconnect
}

# Clock trees: core_clk to the gates, the spine below gate 0, the reset pipes below gates 1 to 3,
# and the reg_clk and tck branches below their muxes
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
detailed_placement


# The held pins are found again by their missing nets in the next step
write_db $build/4_1_tree.odb
