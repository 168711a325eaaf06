# Where the scan inputs lead in one mode: every endpoint in their fanout across the hierarchy, with
# the logic value that the mode's constants give each input pin of the endpoint's cell
set kit $::env(KIT_DIR)

foreach lib [glob $kit/lib/asap7sc7p5t_*VT_SS_nldm_2*.lib] {
    read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $kit/lib/$macro.lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC)

set ports [get_ports -quiet $::env(SCAN_PORTS)]
puts "PORTS [llength $ports]"
foreach port $ports {
    # Every arc is followed, disabled ones too, so that the trace is structural
    set endpoints [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    puts "PORT [get_full_name $port] [llength $endpoints]"
    foreach pin $endpoints {
        if {[sta::Pin_is_top_level_port $pin]} {
            puts "ENDPOINT [get_full_name $pin] port"
            continue
        }
        set instance [$pin instance]
        set values {}
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[get_property $other direction] eq "input"} {
                lappend values "[get_property $other lib_pin_name]=[sta::pin_sim_logic_value $other]"
            }
        }
        $pins finish
        puts "ENDPOINT [get_full_name $pin] [get_property $instance ref_name] [get_property $pin lib_pin_name] $values"
    }
}
puts END
