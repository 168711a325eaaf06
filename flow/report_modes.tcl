# Placed timing of one level in func and mbist, slow corner for setup and fast for hold
source flow/platform.tcl

read_db $build/3_place.odb
set_layer_parasitics
foreach mode {func mbist} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/$level.sdc
    estimate_parasitics -placement
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "mode %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
    report_checks -path_delay max -group_path_count 3 -digits 1 > $build/place_setup_$mode.rpt
}
