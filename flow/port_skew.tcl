# Chain ends whose clock arrives far from the mean
# Sign-off holds every register on a port path to within 50 ps (5% of the period) of those
# registers' mean clock arrival, at every corner. A chain's last register drives a scan_out port,
# so it is a port register in every mode, and the stitch by location can put it on any leaf of the
# tree. On the sixth layout chain 103 ended on geometry[509], whose leaf reached it 54.8 ps after
# the port registers' mean at SS in func and mbist (top_signoff_8). A chain end later or earlier
# than the mean by more than the limit given moves to the leaf of the same tree, within reach,
# whose registers' mean arrival lies nearest the mean; the hold and setup repairs that follow in
# the round see the new clock. The mean here is that of every register of the clock, which on the
# sixth layout (498.9 ps at SS by sign-off's arrivals, median) lay within 5 ps of the port
# registers' 503.4 ps; the limit given leaves room for that.

# The chain's last register is found as flow/chain_ends.tcl finds it; a later routing attempt of a
# round (which skips the repairs) reads this file without having read that one
source flow/chain_ends.tcl

# Late arrival of a clock's rising edge at a pin at one corner, in ps; "" where the clock reaches the
# pin at no rising edge. (Sign-off reads the midpoint of the early and late arrivals; the late one
# is 5% further from the clock's source, which the limit given leaves room for.)
proc rise_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set worst ""
    while {[$paths has_next]} {
        set path [$paths next]
        # A clock path's tag reads "index corner min/max clock edge (clock prop)"
        set tag [split [$path tag]]
        if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock || [lindex $tag 4] ne "^"} {
            continue
        }
        set arrival [expr {[$path arrival] * 1e12}]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    $paths finish
    return $worst
}

# {register clock pin -> arrival} for every standard-cell register of the clock, at one corner
proc register_arrivals {clock corner} {
    set arrivals [dict create]
    foreach pin [get_pins -hierarchical -quiet */CLK] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [rise_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            dict set arrivals [$inst getName] $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        error "port_skew: no register of $clock has an arrival at the $corner corner"
    }
    return $arrivals
}

# Worst sink slew at one corner of every clock net, in ps, by its name in the database
proc clock_net_slews {corner} {
    global block
    set worst [dict create]
    foreach pin [get_pins -hierarchical -quiet */CLK] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        sta::redirect_string_begin
        report_slews -corner $corner $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text - - rise - fall]} {
            error "port_skew: can't read the slew of [get_full_name $pin]: $text"
        }
        set name [get_full_name $net]
        if {[$block findNet $name] eq "NULL"} {
            set name [string map {[ \\[ ] \\]} $name]
        }
        set slew [expr {max($rise, $fall)}]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    return $worst
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Moves the chain ends of one clock over limit_ps from its registers' mean; returns their names.
# With apply 0 it only names them (the report after a round).
# A leaf takes a moved register only while its worst sink slew at the typical corner is at most
# slew_ps. On the sixth layout's third round, with a reach of 50 um and no such bound, two receiving
# leaves came out at 65.7 and 65.5 ps, against sign-off's 60 ps at TT. The bound and a shorter reach
# are meant to keep a leaf that takes the register's pin and its wire under the 55 ps at which the
# round splits leaves; the report after the round lists every leaf over 60 ps.
proc fix_chain_end_skew {clock corner limit_ps reach_um {apply 1} {slew_ps 45.0}} {
    global block
    set arrivals [register_arrivals $clock $corner]
    set slews [expr {$apply ? [clock_net_slews typical] : [dict create]}]
    set mean [mean_of [dict values $arrivals]]
    set reach [ord::microns_to_dbu $reach_um]
    puts [format "port_skew: %d registers of %s, mean arrival %.1f ps at the %s corner" [dict size $arrivals] $clock $mean $corner]
    set moved {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} {
            continue
        }
        lassign [chain_source [$bterm getNet]] last -
        if {$last eq ""} {
            error "port_skew: [$bterm getName] is driven by no scan register"
        }
        set name [$last getName]
        # A chain end of another clock is judged against that clock's registers
        if {![dict exists $arrivals $name]} {
            continue
        }
        set own [dict get $arrivals $name]
        if {abs($own - $mean) <= $limit_ps} {
            continue
        }
        set clk [$last findITerm CLK]
        set leaf [$clk getNet]
        if {!$apply} {
            lappend moved $name
            puts [format "port_skew: %s ends on %s, %.1f ps from the mean on %s" [$bterm getName] $name [expr {$own - $mean}] [$leaf getName]]
            continue
        }
        # Leaves of the same tree: clknet_leaf_N_ROOT, or a split of one (ROOT_split, ROOT_splitK)
        if {![regexp {^clknet_leaf_[0-9]+_(.*?)(_split[0-9]*)?$} [$leaf getName] - root]} {
            puts "port_skew: [$bterm getName] ends on $name, [format %.1f [expr {$own - $mean}]] ps from the mean, on [$leaf getName], which is no tree leaf: left"
            continue
        }
        lassign [$last getLocation] x y
        set best ""
        set best_gap [expr {abs($own - $mean)}]
        foreach net [$block getNets] {
            if {$net eq $leaf || ![regexp {^clknet_leaf_[0-9]+_(.*?)(_split[0-9]*)?$} [$net getName] - other] || $other ne $root} {
                continue
            }
            set driver ""
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[dict exists $arrivals [[$iterm getInst] getName]]} {
                    lappend sinks [dict get $arrivals [[$iterm getInst] getName]]
                }
            }
            if {$driver eq "" || [llength $sinks] == 0} {
                continue
            }
            lassign [$driver getAvgXY] - dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} {
                continue
            }
            if {![dict exists $slews [$net getName]] || [dict get $slews [$net getName]] > $slew_ps} {
                continue
            }
            set gap [expr {abs([mean_of $sinks] - $mean)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq "" || $best_gap > $limit_ps} {
            puts [format "port_skew: %s ends on %s, %.1f ps from the mean; no leaf within %.0f um and %.0f ps of slew comes within %.0f ps: left" \
                [$bterm getName] $name [expr {$own - $mean}] $reach_um $slew_ps $limit_ps]
            continue
        }
        $clk disconnect
        $clk connect $best
        lappend moved $name
        puts [format "port_skew: %s ends on %s, %.1f ps from the mean on %s; moved to %s, whose registers' mean lies %.1f ps from it" \
            [$bterm getName] $name [expr {$own - $mean}] [$leaf getName] [$best getName] $best_gap]
    }
    puts "port_skew: [llength $moved] chain ends of $clock [expr {$apply ? "moved" : "over $limit_ps ps"}]"
    return $moved
}
