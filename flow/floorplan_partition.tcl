# camera_partition floorplan: outline from the synthesized area, macros and pins from the data flow
source flow/platform.tcl

read_verilog $build/synth.v
link_design camera_partition
set_dont_use $dont_use_cells

# Scan flops before sizing the outline, since they are larger
set scan_enable_name scan_en
set scan_exclude {^$}
source flow/scan_replace.tcl

# Outline: 52% of the core holds every instance, 1.5 times as tall as wide, long edge to the spine
set site_width 0.054
set row_height 0.27
set utilization 0.52
set aspect 1.5
set instance_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$instance_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width / 4) * $site_width * 4}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * $row_height * 2}]
set margin [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: instances %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" $instance_area $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]" \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Feature banks: two blocks of two back-to-back pairs, stacked two high at the feature end (north).
# Block 0 holds banks 0 and 1, block 1 banks 2 and 3, and the gather lanes run between the blocks.
# Pins of a pair face outward, into channels of at least 14 um so that their rows keep tap cells.
set bank_width 16.72
set bank_height 42.0
set channel 15.12
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        regexp {gen_bank\W*(\d+).*gen_half\W*(\d+)} $name -> bank half
        set block_index [expr {$bank / 2}]
        set pair_side [expr {$bank % 2}]
        set block_x [expr {$margin + $channel + $block_index * (2 * $bank_width + $channel + 3.0)}]
        set x [expr {[snap $block_x $site_width] + $pair_side * ceil($bank_width / $site_width) * $site_width}]
        set y [expr {$margin + $core_height - ($half + 1) * $bank_height - $half * 0.54}]
        set orientation [expr {$pair_side == 0 ? "R0" : "MY"}]
        place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orientation
    } elseif {$master eq "fakeram7_128x64"} {
        # Pose table: a column at the west edge of the point end, pins facing east into the loop
        regexp {gen_part\W*(\d+)} $name -> part
        set y [expr {$margin + $part * 23.22}]
        place_macro -macro_name $name -location [list $margin [snap $y $row_height]] -orientation MY
    }
}

# Keep standard cells 1 um clear of every macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 1.0]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins on the east edge (the spine side): point, return, pose, register, BIST and scan at the south
# end, features at the north end, clock and reset between them
set south_pins [get_ports {point_* ret_* pose_* cfg_* mbist_* scan_* test_mode}]
set north_pins [get_ports {feat_*}]
set edge_top [expr {$die_height}]
set_io_pin_constraint -pin_names $south_pins -region right:0-[expr {0.55 * $edge_top}]
set_io_pin_constraint -pin_names $north_pins -region right:[expr {0.75 * $edge_top}]-$edge_top
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region right:[expr {0.6 * $edge_top}]-[expr {0.7 * $edge_top}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# Taps, then the power grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 2 -halo_width_y 2
source flow/pdn_partition.tcl

write_db $build/2_floorplan.odb
write_sdc $build/2_floorplan.sdc
