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
            continue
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
            continue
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
        set clone [odb::dbInst_create $block $master "[$buffer getName]_split"]
        set clone_net [odb::dbNet_create $block "[$net getName]_split"]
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
        lappend moved $buffer
        puts "eco: clock leaf [$net getName] split, [llength $group_a] and [llength $group_b] sinks, widest [format %.1f [ord::dbu_to_microns $widest]] um"
    }
    return $moved
}
