# Kit views, corners and parasitic estimates shared by every OpenROAD stage
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set build build/$level

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "hermit_ppu"} {
    read_lef build/camera_partition/views/camera_partition.lef
}

# Slow corner for setup, fast corner for hold; a view of one corner is written with that corner alone
set corner_tags {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
    set corner_tags [list [dict get {SS slow FF fast TT typical} $::env(CORNER)] $::env(CORNER)]
}
# A list of corners, such as "SS TT FF" for the stage that reads clock slew at the typical corner
if {[info exists ::env(CORNERS)]} {
    set corner_tags {}
    foreach tag $::env(CORNERS) {
        lappend corner_tags [dict get {SS slow FF fast TT typical} $tag] $tag
    }
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
    foreach lib [glob $kit/lib/asap7sc7p5t_*VT_${tag}_nldm_2*.lib] {
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
        read_liberty -corner $corner $kit/lib/$macro.lib
    }
    if {$level eq "hermit_ppu"} {
        read_liberty -corner $corner build/camera_partition/views/camera_partition_$tag.lib
    }
}

# Cut resistances for extraction. The kit's technology LEF gives its cut layers no resistance, so
# OpenRCX counts every via as 0 ohm; the platform's RC file gives V1 to V8 (in kohm), and these are
# set on the technology's cut layers in ohm. V9 joins only the power straps and keeps none.
proc set_cut_resistances {} {
    set fh [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $fh]
    close $fh
    set count 0
    foreach {- cut kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
            error "set_cut_resistances: no cut layer $cut in the technology"
        }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "set_cut_resistances: no via resistance in the platform's RC file"
    }
    puts "set_cut_resistances: $count cut layers"
}

proc set_layer_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Clock wires are routed on M5 and above, so estimate them from M5 rather than the platform's average
    set_wire_rc -clock -layer M5
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DLL* *DHL*}
