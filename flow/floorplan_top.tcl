# hermit_ppu floorplan: four partitions around a vertical spine, ports facing the spine
source flow/platform.tcl

read_verilog $build/synth.v
link_design hermit_ppu
set_dont_use $dont_use_cells

set scan_enable_name scan_enable
# Registers kept plain, off the chains: the clock controller (flattening names its phase marker
# after the top's scan_phase wire), each partition's reset pipe, which runs on that partition's
# phase, and the first stage of every data synchronizer, which may feed nothing but its second
# stage. Asynchronously reset flops have no scan twin and stay plain without a pattern.
set scan_exclude {^u_clock_control\.|^scan_phase\$|^g_partition_reset|\.first_stage}
source flow/scan_replace.tcl

# Sizes: partitions from their abstract, the spine from the top's own instances at 55%
set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster camera_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set spine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "camera_partition"} {
        continue
    }
    set spine_area [expr {$spine_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# place_macro moves a block by up to 0.144 um so that its pins meet the routing tracks, so the
# north partitions start on a multiple of 2.16 um (rows and tracks agree there) and the die keeps
# one row above them
set north_y [expr {ceil(($partition_height + 6.0) / 2.16) * 2.16}]
set gap [expr {$north_y - $partition_height}]
set die_height [expr {$north_y + $partition_height + 0.27}]
set spine_width [expr {max(56.0, ceil($spine_area / 0.55 / $die_height / 0.216) * 0.216)}]
set die_width [expr {2 * $partition_width + $spine_width}]
puts [format "floorplan: partition %.2f x %.2f um, spine instances %.0f um2, spine %.2f um wide, die %.2f x %.2f um" \
    $partition_width $partition_height $spine_area $spine_width $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t

# The rows on the die's north and south edges are removed. Their outer rail is cut in half by the
# die edge, too narrow for a via, so it would be left with no connection to the straps.
set die_top [ord::microns_to_dbu $die_height]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] > $die_top - [ord::microns_to_dbu 0.27]} {
        odb::dbRow_destroy $row
    }
}
source $platform/openRoad/make_tracks.tcl

# The gaps between stacked partitions stay free of cells: rows there cover the spine alone
set site_width 0.054
set spine_start [expr {ceil($partition_width / $site_width) * $site_width}]
set spine_sites [expr {int(floor(($partition_width + $spine_width - $spine_start) / $site_width))}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y < [ord::microns_to_dbu $partition_height] || $y >= [ord::microns_to_dbu [expr {$north_y - 0.27}]] + 1} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create [ord::get_db_block] $name $site [ord::microns_to_dbu $spine_start] $y $orient HORIZONTAL $spine_sites [ord::microns_to_dbu $site_width]
}

# Partitions: u_camera0 north-west (R0), u_camera2 south-west (MX), u_camera1 north-east (MY),
# u_camera3 south-east (R180), so every port edge faces the spine and every point_ and ret_ end
# faces the spine centre
set east_x [expr {$partition_width + $spine_width}]
place_macro -macro_name u_camera0 -location [list 0 $north_y] -orientation R0
place_macro -macro_name u_camera2 -location [list 0 0] -orientation MX
place_macro -macro_name u_camera1 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_camera3 -location [list $east_x 0] -orientation R180

# Spine memories: radar staging toward the north, odometry at the centre beside the pose
# interpolator, painted staging toward the south. Pins face the spine's middle.
set spine_x $partition_width
set centre_y [expr {$die_height / 2}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram_256x128 {
            place_macro -macro_name $name -location [list [expr {$spine_x + 2.16}] [expr {round(($die_height - 84.0 - 30.0) / 0.27) * 0.27}]] -orientation MY
        }
        fakeram7_64x256 {
            if {[string match *u_odometry* $name]} {
                set y [expr {round(($centre_y - 23.4) / 0.27) * 0.27}]
            } else {
                set y 30.24
            }
            place_macro -macro_name $name -location [list [expr {$spine_x + 2.16}] $y] -orientation MY
        }
    }
}

# Keep standard cells clear of the partitions and memories
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 1.0]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Routing over the partitions is M7 only; one third of the M7 tracks over the whole block stay
# free for the NPU buses, as stripes of 2.56 um every 7.68 um
set stripe_pitch 7.68
set stripe_width 2.56
set m7 [[ord::get_db_tech] findLayer M7]
for {set x 1.28} {$x + $stripe_width < $die_width} {set x [expr {$x + $stripe_pitch}]} {
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x] 0 [ord::microns_to_dbu [expr {$x + $stripe_width}]] [ord::microns_to_dbu $die_height]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2
source flow/pdn_top.tcl

# Ports on the spine's north and south edges, M5
set spine_left $spine_x
set spine_right [expr {$spine_x + $spine_width}]
set north_ports [get_ports {radar_* csr_* tck tms tdi tdo trst_n reg_clk reg_rst_n feat0_* feat1_* core_clk core_rst_n}]
set south_ports [get_ports {paint_* feat2_* feat3_* scan_* test_mode}]
set_io_pin_constraint -pin_names $north_ports -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_left-$spine_right

# The first route left its last violations between these pins and the ends of the M5 straps at
# the die edge, so no pin goes within 0.144 um (three tracks) of a strap
set keep_out [ord::microns_to_dbu 0.144]
set edge_band [ord::microns_to_dbu 2.0]
set excluded {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            set range "[ord::dbu_to_microns [expr {[$box xMin] - $keep_out}]]-[ord::dbu_to_microns [expr {[$box xMax] + $keep_out}]]"
            if {[$box yMin] < $edge_band} {
                lappend excluded -exclude bottom:$range
            }
            if {[$box yMax] > [ord::microns_to_dbu $die_height] - $edge_band} {
                lappend excluded -exclude top:$range
            }
        }
    }
}
puts "pins: [expr {[llength $excluded] / 2}] strap ends kept clear"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.048 {*}$excluded

# core_clk's wire carries the clock tree's double-spacing rule, and the third layout's router left
# two spacing markers at its port, whose neighbours sat one track away on each side. The pin is
# held where it landed, and the other pins are placed again with three tracks clear on each side.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set pin_layer [[$pin_box getTechLayer] getName]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_edge [expr {$pin_y > [ord::microns_to_dbu [expr {$die_height / 2}]] ? "top" : "bottom"}]
place_pin -pin_name core_clk -layer $pin_layer \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -pin_size [list [ord::dbu_to_microns [expr {[$pin_box xMax] - [$pin_box xMin]}]] [ord::dbu_to_microns [expr {[$pin_box yMax] - [$pin_box yMin]}]]]
set clear "[ord::dbu_to_microns [expr {$pin_x - $keep_out}]]-[ord::dbu_to_microns [expr {$pin_x + $keep_out}]]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.048 {*}$excluded -exclude $pin_edge:$clear
set nearest ""
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "core_clk"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
            if {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) < $edge_band && ($nearest eq "" || $gap < $nearest)} {
                set nearest $gap
            }
        }
    }
}
puts "pins: core_clk on $pin_layer at $pin_edge x [ord::dbu_to_microns $pin_x], nearest other pin [ord::dbu_to_microns $nearest] um away"
if {$nearest < $keep_out} {
    error "a pin lies within [ord::dbu_to_microns $keep_out] um of core_clk"
}

write_db $build/2_floorplan.odb
