# Clock leaves whose sinks lie far apart
# The tree builder left a few leaf clusters of the top in two groups 60 um apart, with the buffer
# between them, and sign-off read 98 ps of clock slew there (limit 60 ps at TT). Each such leaf is
# split in two: its buffer moves to the centre of one group and a copy of it, on the same input
# net, drives the other, so every sink keeps the same number of buffers from the root.
proc split_clock_leaves {limit_um} {
    global block
    set limit [ord::microns_to_dbu $limit_um]
    set moved {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set buffer [split_clock_leaf $net $limit]
        if {$buffer ne ""} {
            lappend moved $buffer
        }
    }
    return $moved
}

# One leaf: split where a sink lies more than limit (dbu) from the driver (a limit of 0 splits any
# leaf of two sinks or more). Returns the moved buffer, or "" where the leaf stays.
proc split_clock_leaf {net limit} {
    global block
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        return ""
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far 0
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] - x y
        lappend points [list $sink $x $y]
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
            set far 1
        }
    }
    if {!$far} {
        return ""
    }

    # Two groups, seeded by the two sinks furthest apart and refined a few times
    set seed_a [lindex $points 0]
    set seed_b $seed_a
    set widest -1
    foreach p $points {
        foreach q $points {
            set d [expr {abs([lindex $p 1] - [lindex $q 1]) + abs([lindex $p 2] - [lindex $q 2])}]
            if {$d > $widest} {
                set widest $d
                set seed_a $p
                set seed_b $q
            }
        }
    }
    set centre_a [lrange $seed_a 1 2]
    set centre_b [lrange $seed_b 1 2]
    for {set round 0} {$round < 5} {incr round} {
        set group_a {}
        set group_b {}
        foreach p $points {
            lassign $p - x y
            set to_a [expr {abs($x - [lindex $centre_a 0]) + abs($y - [lindex $centre_a 1])}]
            set to_b [expr {abs($x - [lindex $centre_b 0]) + abs($y - [lindex $centre_b 1])}]
            if {$to_a <= $to_b} {
                lappend group_a $p
            } else {
                lappend group_b $p
            }
        }
        foreach group {a b} {
            set members [set group_$group]
            set sum_x 0
            set sum_y 0
            foreach p $members {
                incr sum_x [lindex $p 1]
                incr sum_y [lindex $p 2]
            }
            set centre_$group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
    }

    # The buffer moves to group a, and its copy drives group b
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    # A leaf that an earlier round split already gets a numbered suffix
    set suffix _split
    for {set k 2} {[$block findInst "[$buffer getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {incr k} {
        set suffix _split$k
    }
    set clone [odb::dbInst_create $block $master "[$buffer getName]$suffix"]
    set clone_net [odb::dbNet_create $block "[$net getName]$suffix"]
    $clone_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $clone_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach p $group_b {
        set sink [lindex $p 0]
        $sink disconnect
        $sink connect $clone_net
    }
    $buffer setLocation {*}$centre_a
    $buffer setPlacementStatus PLACED
    $clone setLocation {*}$centre_b
    $clone setPlacementStatus PLACED
    puts "eco: clock leaf [$net getName] split, [llength $group_a] and [llength $group_b] sinks, widest [format %.1f [ord::dbu_to_microns $widest]] um"
    return $buffer
}

# Clock nets whose worst sink slew at one corner exceeds limit_ps, by their names in the database:
# sign-off reads clock slew at the typical corner, and the flow's corners are named slow, typical
# and fast. The partitions' clock chains (clknet_chain_*) set the partitions' insertion delay by
# design and are left out.
proc clock_leaves_over_slew {corner limit_ps} {
    global block
    set worst [dict create]
    set pins [concat [get_pins -hierarchical -quiet */CLK] [get_pins -hierarchical -quiet */clk]]
    if {[llength $pins] == 0} {
        error "clock_leaves_over_slew: no clock pins"
    }
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {![string match clknet_* $name] || [string match clknet_chain_* $name]} {
            continue
        }
        sta::redirect_string_begin
        report_slews -corner $corner $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text - - rise - fall]} {
            error "clock_leaves_over_slew: can't read the slew of [get_full_name $pin]: $text"
        }
        set slew [expr {max($rise, $fall)}]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    set over {}
    foreach name [lsort [dict keys $worst]] {
        if {[dict get $worst $name] > $limit_ps} {
            # The database escapes a bus bit's brackets in a flat name
            set db_name $name
            if {[$block findNet $db_name] eq "NULL"} {
                set db_name [string map {[ \\[ ] \\]} $name]
            }
            if {[$block findNet $db_name] eq "NULL"} {
                error "clock_leaves_over_slew: no net $name in the database"
            }
            lappend over $db_name
            puts [format "eco: clock leaf %s, %.1f ps at the %s corner" $db_name [dict get $worst $name] $corner]
        }
    }
    return $over
}
