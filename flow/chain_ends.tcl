# Chain ends on the routed top
# A chain's last register drives its scan_out port. Sign-off's crossing check lets a synchroniser's
# source or stage reach only the synchroniser, so such a register may not end a chain: the fourth
# layout's chain 169 ended on u_register_port.request_level and failed it (top_signoff_3). Where the
# stitch by location put one last, it changes places with the register before it, so the chain
# runs ... -> W -> B -> A -> scan_out in place of ... -> W -> A -> B -> scan_out. Buffers that only
# carried A's output to B's scan input are removed; the hold repair that follows sees the new paths.
#
# B's path to the port may share buffers with B's functional loads: on the fourth layout a hold
# buffer on request_level's output fed both the request synchroniser and the buffers to
# scan_out[169]. A is joined to the port path only after the last buffer that other loads share,
# and every load of A's and B's outputs other than scan inputs and scan ports, followed through
# buffers, is compared before and after: the script stops if one changed. (Up to 9f0ddf1 it joined A
# at the buffer next to B, so the request synchroniser took csr_ack in place of request_level, which
# sign-off's equivalence, gate-level simulation and crossing checks found.)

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

# Loads of a net followed through buffers, without scan inputs and scan ports: {inst/pin ...}
proc functional_loads {net} {
    set loads {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {!($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])} {
                lappend loads [$inst getName]/$pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {![string match {scan_out\[*\]} [$bterm getName]]} {
                lappend loads [$bterm getName]
            }
        }
    }
    return [lsort $loads]
}

# Loads of a net other than its driver: {iterms bterms}
proc net_loads {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    return [list $iterms [$net getBTerms]]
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

        # Where A joins the port path: the buffer furthest from the port (or the port itself) such
        # that it and every buffer after it drive only the path to the port. port_buffers runs from
        # the port back to B.
        set port_load $bterm
        set next $bterm
        foreach inst $port_buffers {
            set out ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out [$iterm getNet]
                }
            }
            lassign [net_loads $out] iterms bterms
            if {$next eq $bterm} {
                set only [expr {[llength $iterms] == 0 && [llength $bterms] == 1}]
            } else {
                set only [expr {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] eq $next && [llength $bterms] == 0}]
            }
            if {!$only} {
                break
            }
            set port_load $inst
            set next $inst
        }
        set a_loads [functional_loads $a_q]
        set b_loads [functional_loads $b_q]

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
        if {[functional_loads [[$a findITerm QN] getNet]] ne $a_loads || [functional_loads [[$b findITerm QN] getNet]] ne $b_loads} {
            error "chain_ends: swapping [$a getName] and [$b getName] at [$bterm getName] changed a load other than the chain's"
        }
        puts "chain_ends: [$bterm getName] ended on [$b getName]; it now ends on [$a getName] ([llength $between] buffers between them removed, A joins the port path at [expr {$port_load eq $bterm ? "the port" : [$port_load getName]}])"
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
