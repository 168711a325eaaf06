# Flat timing of one mode at one corner, with every level's netlist and parasitics in one session
set kit $::env(KIT_DIR)
set corner $::env(CORNER)

foreach lib [glob $kit/lib/asap7sc7p5t_*VT_${corner}_nldm_2*.lib] {
    read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $kit/lib/$macro.lib
}

foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# Parasitics: the top's own, then each hardened block's at every instance of it
read_spef $::env(SPEF)
foreach {block spef} $::env(BLOCK_SPEFS) {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $block"]
    if {[llength $instances] == 0} {
        error "no instance of $block in $::env(DESIGN)"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
        puts "BLOCK [get_full_name $instance] $spef"
    }
}
report_parasitic_annotation

# Port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Endpoints that no clock reaches are untimed, and the slack below leaves them out
check_setup -unconstrained_endpoints
puts "UNCONSTRAINED CHECKED"
puts "SETUP [worst_slack -max]"
puts "HOLD [worst_slack -min]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT)
puts END
