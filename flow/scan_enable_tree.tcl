# The scan enable's buffer tree at the top
#
# The clock controller's registered scan enable (scan_enable$_DFF_P*, through one inverter onto the
# net scan_enable) reaches every scan flop of the top: 16,614 SE pins on the seventh layout. The
# placement's repair_design passes that net by, since the functional mode holds the register's
# output, and the clock tree stage's repair_design (mode pins free) then buffered the placed net as
# strings of BUFx16f, each buffer driving some 40 SE pins and the next buffer: 47 levels and 4.0 ns
# from the register to the last SE pin. The controller gives that path four core cycles in shift
# and capture, and sign-off read -160.8 ps there at SS (top_signoff_9).
#
# scan_enable_tree keeps every buffer of the tree where it is, with the SE pins that it drives, and
# drives their inputs from a tree of new buffers instead: the buffers are grouped by recursive
# bisection of their locations into groups of at most group_size, each group gets a new buffer at
# its centroid, and so on upwards until at most top_fanout remain, which the root net drives. Only
# the nets at the buffers' inputs change, not the SE pins' nets. It returns the new buffers.
#
# Scratch sessions on the seventh layout's routed round 2 database, on placement estimates in shift
# at SS: with top_fanout 6, 34 new buffers in 2 levels, the worst scan enable path +2,983 ps, and the
# two upper buffers' inputs at 631 and 393 ps of slew on the root net (the limit is 320 ps), which
# an ECO round's repair_design does not see, having no parasitics for new nets; with those two beside
# the root's driver, 16 first-level inputs over 1.7 ns; with top_fanout 1, 35 new buffers in 3
# levels, +3,047 ps and no pin of the design over its slew limit.

# Buffers whose input is on the net, and through them the whole tree below the net
proc scan_enable_buffers {root_net} {
    set buffers {}
    set nets [list $root_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                error "scan_enable_tree: inverter [$inst getName] inside the tree below [$root_net getName]"
            }
            if {![string match BUF* $master]} {
                continue
            }
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $buffers
}

# Depth of the tree below the net, in buffers
proc scan_enable_depth {root_net} {
    set depth 0
    set nets [list $root_net]
    while {1} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] == 0} {
            return $depth
        }
        incr depth
        set nets $next
    }
}

# Centre of an instance
proc tree_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size items {inst x y}, by halving the larger extent at the median
proc bisect_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [bisect_groups [lrange $sorted $half end] $size]]
}

proc scan_enable_tree {group_size top_fanout {master_name BUFx16f_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set root [$block findNet scan_enable]
    if {$root eq "NULL"} {
        error "scan_enable_tree: no net scan_enable"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan_enable_tree: no cell $master_name"
    }
    set before [scan_enable_depth $root]
    set buffers [scan_enable_buffers $root]
    if {[llength $buffers] == 0} {
        error "scan_enable_tree: no buffer below scan_enable"
    }
    # Every tree buffer's input leaves the tree; its output keeps its SE pins
    foreach inst $buffers {
        [$inst findITerm A] disconnect
    }
    set level_items [lmap inst $buffers {concat [list $inst] [tree_point $inst]}]
    set created {}
    set level 0
    while {[llength $level_items] > $top_fanout} {
        incr level
        set next {}
        set index 0
        foreach group [bisect_groups $level_items $group_size] {
            set name "se_tree_${level}_$index"
            incr index
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm Y] connect $net
            set sx 0
            set sy 0
            foreach item $group {
                lassign $item member x y
                [$member findITerm A] connect $net
                incr sx $x
                incr sy $y
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            lappend created $inst
            lappend next [list $inst $cx $cy]
        }
        set level_items $next
    }
    foreach item $level_items {
        [[lindex $item 0] findITerm A] connect $root
    }
    set after [scan_enable_depth $root]
    puts "scan_enable_tree: [llength $buffers] buffers below scan_enable, $before levels deep, now driven by [llength $created] new $master_name in $level levels ($after levels deep)"
    return $created
}
