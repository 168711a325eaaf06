# Chain ends on the routed top
# A chain's last register drives its scan_out port. Sign-off's crossing check lets a synchroniser's
# source or stage reach only the synchroniser, so such a register may not end a chain: the fourth
# layout's chain 169 ended on u_register_port.request_level and failed it (top_signoff_3). Where the
# stitch by location put one last, it changes places with the register before it, so the chain
# runs ... -> W -> B -> A -> scan_out in place of ... -> W -> A -> B -> scan_out. Buffers that only
# carried A's output to B's scan input are removed; the hold repair that follows sees the new paths.

# Registers that are a synchroniser's source or stage, after the sign-off configuration's
# [[crossing]] entries of scheme "synchroniser" and the synchronisers' own stage names
set chain_end_avoid {
    u_register_port.request_level* u_register_port.core_state* bist_enable* bist_start*
    u_tap.u_done_sync.* *first_stage* *_sync.*
}

proc chain_end_avoided {name} {
    global chain_end_avoid
    foreach pattern $chain_end_avoid {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB*_ASAP7* $master]}]
}

# The driver of a net, through buffers: {flop_inst buffers}, flop_inst "" where it is no flop
proc chain_source {net} {
    set buffers {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $buffers]
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list $inst $buffers]
        }
        if {![is_repeater $inst]} {
            return [list "" $buffers]
        }
        lappend buffers $inst
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return [list "" $buffers]
        }
        set net $input
    }
}

proc fix_chain_ends {} {
    global block
    set fixed 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} {
            continue
        }
        lassign [chain_source [$bterm getNet]] last port_buffers
        if {$last eq ""} {
            error "chain_ends: [$bterm getName] is driven by no scan register"
        }
        if {![chain_end_avoided [$last getName]]} {
            continue
        }
        # B = last, A = the register before it
        set b $last
        set b_si [$b findITerm SI]
        lassign [chain_source [$b_si getNet]] a between
        if {$a eq "" || [chain_end_avoided [$a getName]]} {
            error "chain_ends: [$bterm getName] ends on [$b getName], and the register before it can't take its place"
        }
        set a_si [$a findITerm SI]
        set a_q [[$a findITerm QN] getNet]
        set b_q [[$b findITerm QN] getNet]
        set w_net [$a_si getNet]

        # The first load on B's output that leads to the port: the port itself or a buffer
        set port_load ""
        if {[llength $port_buffers] == 0} {
            set port_load $bterm
        } else {
            set port_load [lindex $port_buffers end]
        }

        # A's path to B's scan input: its buffers go, if they drive nothing else
        foreach inst $between {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] != 2} {
                    error "chain_ends: [$inst getName] between [$a getName] and [$b getName] drives more than the chain"
                }
            }
        }
        $b_si disconnect
        $a_si disconnect
        foreach inst $between {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        # W -> B
        $b_si connect $w_net
        # B -> A
        $a_si connect $b_q
        # A -> port
        if {$port_load eq $bterm} {
            $bterm connect $a_q
        } else {
            foreach iterm [$port_load getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $a_q
                }
            }
        }
        puts "chain_ends: [$bterm getName] ended on [$b getName]; it now ends on [$a getName] ([llength $between] buffers between them removed)"
        incr fixed
    }
    # Every chain end again
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} {
            continue
        }
        lassign [chain_source [$bterm getNet]] last -
        if {$last eq "" || [chain_end_avoided [$last getName]]} {
            error "chain_ends: [$bterm getName] still ends on a synchroniser's register"
        }
    }
    puts "chain_ends: $fixed chain ends changed"
    return $fixed
}
