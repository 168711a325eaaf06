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
# A driver without loads (a tree's dummy load, an unread input) has nothing to annotate, so
# the unannotated drivers are counted again with those left out
proc has_load {pin} {
    set pins [sta::Pin_connected_pin_iterator $pin]
    set found 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {[sta::Pin_is_load $other] && ![sta::Pin_is_hierarchical $other]} {
            set found 1
        }
    }
    $pins finish
    return $found
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set loaded 0
set loadless 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers\.} $line]} {
        set listing 0
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    # A top-level input port is a driver too, and its pin is found by the port's name
    set pin [sta::get_port_pin_error driver $name]
    if {[has_load $pin]} {
        incr loaded
        puts "UNANNOTATED LOADED $name"
    } else {
        incr loadless
    }
}
puts "UNANNOTATED WITH LOADS $loaded WITHOUT LOADS $loadless"

# Port budgets count from the built tree, as at sign-off. OpenSTA passes no rising edge through a
# clock gate whose enable is held at 1, so in func and mbist the caller sets FLOW_GATED_CLOCKS=free
# and the constraints leave the phase gates' enables unknown, as in the flow.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Endpoints that no clock reaches are untimed, and the slack below leaves them out
check_setup -verbose -unconstrained_endpoints
puts "UNCONSTRAINED CHECKED"
puts "SETUP [worst_slack -max]"
puts "HOLD [worst_slack -min]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT)
puts END
