# Stitch the scan flops into chains by location: flops are ordered in a serpentine over rows of
# bands and cut into equal chains, so that each chain stays local and the chains differ by one flop.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set location [$inst getLocation]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
}
set chain_count [llength [get_ports scan_in*]]
set chains_per_partition [expr {$chain_count / 4}]
if {$chain_count == 0 || [llength $flops] == 0} {
    puts "scan_stitch: no chains to stitch"
    return
}

# Serpentine order over horizontal bands of about 5 um
set band [ord::microns_to_dbu 5.4]
set ordered {}
foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend ordered [list $inst $row $key]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

set total [llength $ordered]
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    # At the top each chain first runs through its partition (DR2 of the design review), so the
    # top segment starts at the partition's scan output
    if {$level eq "hermit_ppu"} {
        set camera [expr {$chain / $chains_per_partition}]
        set partition [$block findInst u_camera$camera]
        set previous_net [[$partition findITerm "scan_out\[[expr {$chain % $chains_per_partition}]\]"] getNet]
    } else {
        set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    for {set k 0} {$k < $length} {incr k} {
        set inst [lindex $ordered $index 0]
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        incr index
    }

    # The chain's last flop drives scan_out, in place of the RTL's tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port connect $previous_net
    foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts "scan_stitch: chain $chain holds $length flops"
}
