# Placed database of one level against its constraints in one mode (SIGNOFF_MODE, func by default)
source flow/platform.tcl

read_db $build/3_place.odb
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc constraints/$level.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]
puts "check_placed: [llength $unmatched] constraints match nothing"
if {[llength $unmatched] > 0} {
    lappend failures "unmatched constraints"
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays. The full list goes
# to a report, since an unclocked block can name thousands of pins.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report $build/check_setup_$mode.rpt
if {![check_setup -verbose > $report]} {
    set channel [open $report]
    set findings [split [string trim [read $channel]] "\n"]
    close $channel
    puts [join [lrange $findings 0 19] "\n"]
    if {[llength $findings] > 20} {
        puts "check_placed: [llength $findings] lines in all, in $report"
    }
    lappend failures "check_setup"
}

# check_placement stops with an error on an illegal instance or macro
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: $message"
    lappend failures "placement"
}

# Every supply pin on VDD or VSS
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne $supply} {
            if {$floating < 10} {
                puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
            }
            incr floating
        }
    }
}
puts "check_placed: $floating supply pins off VDD and VSS"
if {$floating > 0} {
    lappend failures "supplies"
}

if {[llength $failures] > 0} {
    puts "check_placed: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_placed: PASS"
