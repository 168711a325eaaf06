# ECO on the routed database: hold and setup read from extracted parasitics, repaired, and only
# the touched nets routed again
#
# Round 1 (the default) starts from the detailed route. Round 2 (ECO_ROUND=2, at the top) starts
# from round 1's database and reads parasitics extracted with the platform's cut resistances, as
# sign-off extracts them, and the typical corner as well. Before its repairs it also moves
# synchronisers' registers off the chain ends (flow/chain_ends.tcl) and splits the clock leaves
# whose sinks see more than 55 ps of slew at the typical corner (sign-off's limit is 60 ps there),
# and moves chain ends whose clock arrives far from the mean to a nearer leaf (flow/port_skew.tcl).
# From round 2 on, test_mode is free for the slew repair and the paths into the partitions get more
# hold margin. Round 3 (ECO_ROUND=3) repeats round 2's repairs on round 2's routed wires, extracted
# the same way, and routes again the nets of any violations that round 2's router left.
#
# On the fourth layout these repairs came one round at a time (rounds 2 to 4 of 743b1f0). Its round
# 2 timed the test-clock pass and the scan inputs on placement estimates and left a scan input that
# sign-off read at -7.2 ps in shift at FF (top_signoff_4): its own model read that input at +2 ps
# or more, and the same model on the routed wires at -21.7 ps. Both passes now keep the extraction.
#
# A route that stops with DRT-1231 is tried again in a new session (ECO_ATTEMPT=2 and on, from the
# Makefile): this session clears the wires of every cell that the router names in DRT-1231 messages
# (it can name two or more at one stop), writes the database as it stood before
# the route (retry.odb, with the incremental global route's guides) and exits with status 3, and the
# next attempt reads that database and only routes. The router keeps its violation markers from one
# detailed_route call to the next in a session: a retry within the session (as up to a2e258d)
# started with the stopped call's markers (433 in round 2, 132 in round 3 on the fourth layout) and
# reported them unchanged to its last iteration, although they were on no wire of the written
# database (a net of round 3's report has no M6 shape where its short was marked).
source flow/platform.tcl

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
    set eco_input 5_route.odb
    set eco_output 5_eco.odb
    set eco_dir $build/eco
    set left_report $build/route_drc.rpt
} else {
    set eco_input [expr {$round == 2 ? "5_eco.odb" : "5_eco[expr {$round - 1}].odb"}]
    set eco_output 5_eco$round.odb
    set eco_dir $build/eco$round
    set left_report $build/eco[expr {$round == 2 ? "" : $round - 1}]/route_drc.rpt
}

set attempt [expr {[info exists ::env(ECO_ATTEMPT)] && $::env(ECO_ATTEMPT) ne "" ? $::env(ECO_ATTEMPT) : 1}]
# The Makefile runs up to four attempts; ECO_ATTEMPTS lets a session by hand go on from a fourth
set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] && $::env(ECO_ATTEMPTS) ne "" ? $::env(ECO_ATTEMPTS) : 4}]
set resume [expr {$attempt > 1}]
if {$resume && ![file exists $eco_dir/retry.odb]} {
    error "eco: attempt $attempt has no $eco_dir/retry.odb to route"
}
read_db [expr {$resume ? "$eco_dir/retry.odb" : "$build/$eco_input"}]
set_dont_use $dont_use_cells
set_layer_parasitics
set block [ord::get_db_block]
set top_layer [expr {$level eq "camera_partition" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/modes.tcl
proc report_slack {file} {
    report_wns -digits 3 > $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
}

if {!$resume} {
set eco_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]

# Parasitics of the routed wires from flow/extract.tcl, the same extraction for every corner
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $eco_dir/routed.spef
}

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
# Mode pins free, as in the clock tree and routing stages
free_mode_pins

report_slack $eco_dir/before.rpt
if {$round == 1} {
    file copy -force $eco_dir/before.rpt $build/eco_before.rpt
}

# Cells in place stay where they are: only the new and resized cells are legalised
set existing {}
set masters_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend existing [$inst getName]
    }
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
}

global_route -start_incremental

set repair [expr {$round <= 4}]
if {$repair} {
# Clock leaves of the top whose sinks lie far apart are split (flow/clock_leaves.tcl)
if {$level eq "hermit_ppu"} {
    source flow/clock_leaves.tcl
    # Round 2 splits by slew only: the first round's splits moved buffers, so that a few upper nets
    # of the tree (three on the fourth layout) then had a sink more than 50 um from their driver
    # with no slew to mend, and splitting them again would shift the arrivals below them
    set moved_buffers [expr {$round == 1 ? [split_clock_leaves 50.0] : {}}]
    if {$round >= 2} {
        source flow/chain_ends.tcl
        fix_chain_ends
        foreach name [clock_leaves_over_slew typical 55.0] {
            set buffer [split_clock_leaf [$block findNet $name] 0]
            if {$buffer ne ""} {
                lappend moved_buffers $buffer
            }
        }
        # Chain ends more than 40 ps from their clock's mean arrival at SS move to a leaf nearer it,
        # within 30 um and at most 45 ps of slew at TT (flow/port_skew.tcl): sign-off's port skew
        # limit is 50 ps, and top_signoff_8 read 54.8
        source flow/port_skew.tcl
        foreach clock {core_clk reg_clk tck} {
            fix_chain_end_skew $clock slow 40.0 30.0 1 45.0
        }
    }
    # The scan enable's buffers as a tree (flow/scan_enable_tree.tcl), where repair_design strung
    # them deeper than six levels; one new buffer at the top, so that the root net's own SE pins
    # share it with a single load
    source flow/scan_enable_tree.tcl
    if {[scan_enable_depth [$block findNet scan_enable]] > 6} {
        scan_enable_tree 20 1
    }
    set moved_names [lmap inst $moved_buffers {$inst getName}]
    set existing [lmap name $existing {expr {$name in $moved_names ? [continue] : $name}}]

    # Slew on the routed wires. top_signoff_2 read 108 pins over the 0.32 ns limit at SS (up to
    # 0.415 ns) that the estimates before routing had not shown.
    # From round 2, test_mode is free for this repair too. With it held at 0 the phase gates'
    # enables are constants, and repair_design passes a constant net by: on the fourth layout
    # rounds 2 and 3 left u_phase_gate2's enable at 0.3361 ns, which sign-off reads in every mode
    # (top_signoff_4), and a scratch session on round 2's wires repaired it only once test_mode
    # was free.
    if {$round >= 2} {
        unset_case_analysis [get_ports test_mode]
    }
    repair_design -slew_margin 15 -cap_margin 10
    if {$round >= 2} {
        set_case_analysis 0 [get_ports test_mode]
    }
}
# From round 2, paths into the partitions get 8 ps more hold uncertainty at the partitions' clock
# pins (16 ps against the constraints' 8). Flat timing on top_signoff_4 read the path from
# point_data[411] into partition 3 at -3.7 ps at FF, where a scratch session at FF alone on round
# 2's wires read the same path through the partition's view (at u_camera3/point_data[27]) at
# +6.3 ps; the sign-off tool's notes put flat hold inside a block 4 to 6 ps below the view's. That
# session counted 11 partition inputs under 8 ps of hold slack at FF.
set partition_clock_pins [expr {$round >= 2 && $level eq "hermit_ppu" ? [get_pins -quiet u_camera*/clk] : {}}]
if {[llength $partition_clock_pins] > 0} {
    set_clock_uncertainty -hold 16 $partition_clock_pins
}
repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
repair_hold_test_mode $eco_margin ""
if {[llength $partition_clock_pins] > 0} {
    unset_clock_uncertainty -hold $partition_clock_pins
}

# From round 2 at the top: scan inputs as shift times them (flow/modes.tcl), last, since the added
# input delays stay in the session. On the fourth layout with the corrected partition views, sign-off
# read scan_in[145] at -18.0 ps in shift at FF (-8.2 ps at TT), and this session read -19.0 ps
# for the worst scan input: it is about as exact as shift's own session here, so these inputs get
# a small positive margin (not the 26 ps of pessimism that the note in flow/modes.tcl gives, which
# was read with the earlier partition views).
if {$round >= 2 && $level eq "hermit_ppu"} {
    hold_scan_inputs_as_in_shift
    set scan_margin [expr {[info exists ::env(ECO_SCAN_HOLD_MARGIN)] ? $::env(ECO_SCAN_HOLD_MARGIN) : 4}]
    puts "eco: scan inputs as in shift, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps before, margin $scan_margin ps"
    repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 1
}
}

# A resized cell may now overlap its neighbour, so it is legalised with the new ones. A cell that
# the chain-end change removed is gone.
set existing [lmap name $existing {expr {[set inst [$block findInst $name]] eq "NULL" ? [continue] : $inst}}]
foreach inst $existing {
    if {[dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $existing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets whose pins changed lose their wires, so the router draws them again
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets changed"

# Violations that the detailed route stage left (its iterations are capped at the top): the nets
# named in them lose their wires too and are drawn again from their guides
set left_nets [dict create]
set left 0
if {[file exists $left_report]} {
    set fh [open $left_report]
    while {[gets $fh line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr left
        }
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set left_nets $name 1
        }
    }
    close $fh
}
puts "eco: $left routing violations left by the route stage, on [dict size $left_nets] nets"
foreach name [dict keys $left_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}

# Nets of the cells beside new and resized cells lose their wires too
# On the top, the router stopped (DRT-1231) on a scan flop's SE pin next to the new hold buffers,
# on a net that the ECO did not touch: a neighbour's wires can leave a pin without access.
proc clear_neighbours {radius_um} {
    global block masters_before
    set radius [ord::microns_to_dbu $radius_um]
    set bin [ord::microns_to_dbu 10.0]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
        for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
            for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
                dict lappend boxes $x,$y $area
            }
        }
    }
    set cleared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
        if {![dict exists $boxes $key]} {
            continue
        }
        set near 0
        foreach area [dict get $boxes $key] {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts "eco: wires of $cleared more nets within $radius_um um of new and resized cells cleared"
    return $cleared
}

set route [expr {$touched > 0 || $left > 0}]
if {$route} {
    incr touched [clear_neighbours 2.0]
    global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
}
} else {
    # A later attempt: the database is the one that the stopped attempt wrote, guides included
    set route 1
    puts "eco: attempt $attempt routes $eco_dir/retry.odb"
}

if {$route} {
    set args [list -output_drc $eco_dir/route_drc.rpt -verbose 1]
    if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
        lappend args -droute_end_iter $::env(DRT_END_ITER)
    }
    # The router can stop with DRT-1231 on a pin whose net it had not touched (on the third layout,
    # scan flop SI pins after an iteration or two, again after clearing 6 um round every change).
    # Each named pin's cell then loses the wires of all its nets, and the next attempt routes in a
    # new session. The error's message is only its code, and the pin is named in the router's
    # output, which is captured as the router runs (the stage's log file is written late).
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set pins {}
        if {$message eq "DRT-1231"} {
            foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
                if {$name ni $pins} {
                    lappend pins $name
                }
            }
        }
        unset output
        if {$attempt >= $attempts || [llength $pins] == 0} {
            error "eco: detailed route stopped in attempt $attempt: $message"
        }
        # Every named pin's cell loses the wires of all its nets (a pin named beside the one that
        # stopped the router stopped the next attempt on the sixth and seventh layouts)
        set cleared 0
        set inst_names {}
        foreach pin $pins {
            set inst_name [regsub {/[^/]+$} $pin ""]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst_name [string map {\\ ""} $inst_name]
                set inst [$block findInst $inst_name]
            }
            if {$inst eq "NULL"} {
                error "eco: detailed route stopped at $pin, whose cell $inst_name is not in the database"
            }
            if {$inst_name in $inst_names} {
                continue
            }
            lappend inst_names $inst_name
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        # The stopped call wrote nothing back, so the database is the state before the route
        write_db $eco_dir/retry.odb
        puts "eco: detailed route stopped at [join $pins {, }] (attempt $attempt); wires of $cleared nets of [llength $inst_names] cells ([join $inst_names {, }]) cleared, $eco_dir/retry.odb written for attempt [expr {$attempt + 1}]"
        exit 3
    }
    unset output
    check_antennas -report_file $eco_dir/antenna.rpt
    global_connect
}

report_design_area
write_db $build/$eco_output
file delete -force $eco_dir/retry.odb

# Slack again on the new wires, extracted after the database is written
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
free_mode_pins
if {$round >= 2} {
    set_cut_resistances
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner $eco_dir/eco.spef
}
report_slack $eco_dir/after.rpt
if {$round == 1} {
    file copy -force $eco_dir/after.rpt $build/eco_after.rpt
}
# The clock leaves and chain ends after the round. On the seventh layout's round 2, whose fourth
# attempt routed, this block (then at global level, its loop variable a global named clock) stopped
# after its last line with Tcl's "unknown or ambiguous subcommand "leaves"" from the clock command;
# the same lines on the written database in a scratch session without the route passed. It now runs
# in a procedure, and an error prints its trace before it stops the stage.
proc report_after_round {} {
    set over [clock_leaves_over_slew typical 60.0]
    puts "eco: [llength $over] clock leaves over 60 ps at the typical corner after the round"
    foreach clock_name {core_clk reg_clk tck} {
        fix_chain_end_skew $clock_name slow 40.0 30.0 0
    }
}
if {$round >= 2 && $level eq "hermit_ppu"} {
    source flow/clock_leaves.tcl
    source flow/port_skew.tcl
    if {[catch {report_after_round} message options]} {
        puts "eco: the report after the round stopped: $::errorInfo"
        return -options $options $message
    }
}
