# hermit_ppu clock pins hung back on the built tree
#   - each partition's clock pin on a chain of its own from its gate, arriving the partition's
#     insertion delay (from its slow timing view) ahead of the spine's mean register arrival, so
#     that spine and partition registers see the same mean arrival, with the partition's reset
#     pipe flops at the end of the chain;
#   - each mux's phase-0 input on a chain from gate 0, arriving the branch's own delay (mux and
#     tree) ahead of the same mean, so that in the test modes its registers join phase group 0;
#   - the memories on the spine's leaves, as in the partition.
source flow/platform.tcl

read_db $build/4_1_tree.odb
set_dont_use $dont_use_cells
set_layer_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# The pins that the tree step left without a net
set gate_nets {}
for {set k 0} {$k < 4} {incr k} {
    lappend gate_nets [[[$block findInst u_clock_control.u_phase_gate$k.u_icg] findITerm GCLK] getNet]
}
set held_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match fakeram* $master] && [[$inst findITerm clk] getNet] eq "NULL"} {
        lappend held_pins [list memory [$inst findITerm clk] NULL]
    } elseif {$master eq "camera_partition" && [regexp {^u_camera([0-3])$} $name -> k]} {
        lappend held_pins [list partition [$inst findITerm clk] [lindex $gate_nets $k] $k]
    } elseif {[regexp {^g_partition_reset\\?\[([1-3])\\?\]\.reset_pipe} $name -> k]} {
        lappend held_pins [list reset [$inst findITerm CLK] NULL $k]
    }
}
foreach mux {u_clock_control.u_reg_clock_mux.u_mux u_clock_control.u_tck_mux.u_mux} {
    lappend held_pins [list mux [[$block findInst $mux] findITerm B1] [lindex $gate_nets 0]]
}
foreach held $held_pins {
    if {[[lindex $held 1] getNet] ne "NULL"} {
        error "[[[lindex $held 1] getInst] getName] is already connected"
    }
}

# Arrivals are read on the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_wns -digits 3 > $build/cts_tree.rpt

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival on [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

# Registers below a net, through the tree's buffers and inverters
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

set spine_sinks [sinks_below [lindex $gate_nets 0]]
set spine_mean [mean_arrival $spine_sinks]
puts [format "spine: %d registers below gate 0, mean arrival %.1f ps" [llength $spine_sinks] $spine_mean]

# The partition's insertion delay: the middle of the clock tree path in its slow view
proc partition_insertion {} {
    set text [read [open build/camera_partition/views/camera_partition_SS.lib]]
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "no ${kind}_clock_tree_path in the partition's slow view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set insertion [partition_insertion]
puts [format "partition insertion delay %.1f ps" $insertion]

# A pin hung on a chain from a net: repeaters along the way, then delay buffers beside the pin
# until its arrival is within 6 ps of the target
set chain_index 0
proc hang_pin {iterm net target} {
    global chain_index
    $iterm connect $net
    estimate_parasitics -placement
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] found source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set steps [expr {max(1, int(ceil($distance / [ord::microns_to_dbu 80.0])))}]
    for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set location [list [ord::dbu_to_microns [expr {round($source_x + $fraction * ($x - $source_x))}]] \
            [ord::dbu_to_microns [expr {round($source_y + $fraction * ($y - $source_y))}]]]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin_name] -location $location \
            -buffer_name clkbuf_chain_$chain_index -net_name clknet_chain_$chain_index
        incr chain_index
    }
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set source_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    puts [format "chain: %s from %s at %.1f ps, %.0f um, %d repeaters: %.1f ps" $pin_name [[$driver getInst] getName] \
        $source_arrival [ord::dbu_to_microns $distance] $steps $arrival]
    set added 0
    while {$arrival < $target - 6.0 && $added < 16} {
        set cell [expr {$target - $arrival > 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_chain_$chain_index -net_name clknet_chain_$chain_index
        incr chain_index
        incr added
        estimate_parasitics -placement
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    }
    puts [format "chain: %s, %d repeaters and %d delay buffers, arrival %.1f ps against %.1f" \
        $pin_name $steps $added $arrival $target]
    return $arrival
}

# Partitions: each on a chain from its own gate, with its reset pipe flops at the chain's end
set partition_target [expr {$spine_mean - $insertion}]
foreach held $held_pins {
    lassign $held kind iterm net k
    if {$kind ne "partition"} {
        continue
    }
    hang_pin $iterm $net $partition_target
    foreach other $held_pins {
        if {[lindex $other 0] eq "reset" && [lindex $other 3] == $k} {
            [lindex $other 1] connect [$iterm getNet]
        }
    }
}

# Mux branches: the branch's own delay is read from its functional clock (tck, reg_clk), whose
# path runs through the mux's other input
foreach held $held_pins {
    lassign $held kind iterm net
    if {$kind ne "mux"} {
        continue
    }
    set mux [$iterm getInst]
    set other [get_pins [$mux getName]/A1]
    set branch_sinks [sinks_below [[$mux findITerm Y] getNet]]
    set branch_delay [expr {[mean_arrival $branch_sinks] - [get_property $other arrival_max_rise]}]
    puts [format "branch %s: %d registers, %.1f ps from the mux input" [$mux getName] [llength $branch_sinks] $branch_delay]
    hang_pin $iterm $net [expr {$spine_mean - $branch_delay}]
}

# The clock controller's own registers and the core reset synchronizer: their branch of core_clk
# is delayed to arrive at the spine's mean. Clocked 175 ps ahead of the spine, their paths into it
# (core reset, scan enable, scan phase) missed hold by up to 121 ps at FF in the first sign-off run.
set root [$block findInst clkbuf_regs_0_core_clk]
if {$root eq "NULL"} {
    error "no clkbuf_regs_0_core_clk: the tree builder did not split the controller's registers off"
}
set root_input [$root findITerm A]
set root_net [$root_input getNet]
set branch_sinks [sinks_below [[$root findITerm Y] getNet]]
set branch_delay [expr {[mean_arrival $branch_sinks] - [get_property [get_pins clkbuf_regs_0_core_clk/A] arrival_max_rise]}]
puts [format "branch clkbuf_regs_0_core_clk: %d registers, %.1f ps from its input" [llength $branch_sinks] $branch_delay]
$root_input disconnect
hang_pin $root_input $root_net [expr {$spine_mean - $branch_delay}]

# Memories on the spine's leaves: a buffer of its own beside each, fed from the nearest leaf's
# input net
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
proc under_gate0 {inst} {
    # walk up the tree from a buffer to the gate
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set driver_inst [$driver getInst]
        if {[$driver_inst getName] eq "u_clock_control.u_phase_gate0.u_icg"} {
            return 1
        }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}
set spine_leaves {}
foreach buffer $leaf_buffers {
    if {[under_gate0 $buffer]} {
        lappend spine_leaves $buffer
    }
}
set memory_index 0
foreach held $held_pins {
    lassign $held kind pin net
    if {$kind ne "memory"} {
        continue
    }
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best_distance inf
    foreach buffer $spine_leaves {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $buffer
        }
    }
    $pin connect [[$nearest findITerm A] getNet]
    estimate_parasitics -placement
    set name [[$pin getInst] getName]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $name/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_memory_$memory_index -net_name clknet_memory_$memory_index
    incr memory_index
}
detailed_placement

write_db $build/4_2_balanced.odb
