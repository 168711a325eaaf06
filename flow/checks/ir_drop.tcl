# Static drop on VDD and VSS of one level, at the power of one workload
source flow/platform.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set_layer_parasitics
# The platform leaves M8 and M9 without resistance, which stops the analysis (PSM-0021). These are
# the extraction rules' values, as the top's grid script sets them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/checks/parasitics.tcl

# Workload activity
if {[string match *.saif $::env(ACTIVITY)]} {
    read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
} else {
    read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
}
report_activity_annotation
report_power

# Memories and partitions at their given power
# Power given to an instance by set_pdnsim_inst_power is added to its Liberty power, so each gets
# the difference between the two.
set given [dict create {*}$::env(MEMORY_POWER)]
if {[info exists ::env(BLOCK_POWER)]} {
    dict set given camera_partition $::env(BLOCK_POWER)
}
dict for {master target} $given {
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
        set liberty [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$target - $liberty}]
        puts "GIVEN [get_full_name $cell] $master $liberty $target"
    }
}

# Bumps at the top: the array that flow/power_sources.py gives sign-off, one bump for each whole
# pitch of the die, centred on it, VDD and VSS alternating
set sources {}
if {[info exists ::env(BUMP_PITCH)]} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pitch $::env(BUMP_PITCH)
    set size $::env(BUMP_SIZE)
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set columns [expr {int(floor($width / $pitch))}]
    set rows [expr {int(floor($height / $pitch))}]
    set x_first [expr {[ord::dbu_to_microns [$die xMin]] + ($width - ($columns - 1) * $pitch) / 2.0}]
    set y_first [expr {[ord::dbu_to_microns [$die yMin]] + ($height - ($rows - 1) * $pitch) / 2.0}]
    set top_layer [[ord::get_db_tech] findLayer $::env(BUMP_LAYER)]
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set file $::env(OUTPUT)/bumps_$net.csv
        set channel [open $file w]
        set count 0
        set missed 0
        set voltage [expr {$net eq "VDD" ? $::env(SUPPLY) : 0.0}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                if {($column + $row) % 2 != ($net eq "VDD" ? 0 : 1)} {
                    continue
                }
                set x [expr {$x_first + $column * $pitch}]
                set y [expr {$y_first + $row * $pitch}]
                puts $channel [format "%.3f,%.3f,%.3f,%.4f" $x $y $size $voltage]
                incr count
                set x0 [expr {round(($x - $size / 2) * $dbu)}]
                set x1 [expr {round(($x + $size / 2) * $dbu)}]
                set y0 [expr {round(($y - $size / 2) * $dbu)}]
                set y1 [expr {round(($y + $size / 2) * $dbu)}]
                set landed 0
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
                        set landed 1
                        break
                    }
                }
                if {!$landed} {
                    incr missed
                }
            }
        }
        close $channel
        puts "BUMPS $net $count $missed"
        dict set sources $net [list -vsrc $file]
    }
}

# Drop on each rail
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set options {}
    if {[dict exists $sources $net]} {
        set options [dict get $sources $net]
    }
    # A rail that cannot be solved (an unconnected shape, PSM-0069) is reported and the other still runs
    if {[catch {analyze_power_grid -net $net {*}$options -voltage_file $::env(OUTPUT)/voltage_$net.csv} message]} {
        puts "UNSOLVED $net $message"
    }
}
puts END
