# Clock arrival at every register and hardened block of one level, in one mode and one corner
source flow/platform.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set_layer_parasitics

read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/checks/parasitics.tcl

# Tree buffers, which clock_tree_synthesis names clkbuf_*
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
puts "TREE $tree_buffers"

# Arrivals in ps, early and late, with the SDC's derates
foreach pin [all_registers -clock_pins] {
    set clocks [lsort [get_name [get_property $pin clocks]]]
    if {$clocks eq ""} {
        set clocks none
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts "REGISTER [get_full_name $pin] [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $cell"
}
foreach inst [get_cells -quiet -filter "ref_name == camera_partition"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set clocks [lsort [get_name [get_property $pin clocks]]]
    puts "BLOCK [get_full_name $inst] [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# Generated clocks have their period once timing has been updated
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
}
puts END
