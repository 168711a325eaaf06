# Swap every plain flop that has a scan twin for it, and tie its scan enable to the scan enable net.
# Flops whose names match scan_exclude keep their plain masters, so they stay off the chains. The
# kit has no scan flop with an asynchronous set or reset, so those flops (DFFASRHQN) stay plain too.
set block [ord::get_db_block]
set db [ord::get_db]
# The partition takes its scan enable from its port, the top from the clock controller's register
set scan_enable_port [$block findBTerm $scan_enable_name]
if {$scan_enable_port ne "NULL"} {
    set scan_enable_net [$scan_enable_port getNet]
} else {
    set scan_enable_net [$block findNet $scan_enable_name]
}
set swapped 0
set kept 0
set asynchronous 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        incr asynchronous
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    if {[regexp $scan_exclude [$inst getName]]} {
        incr kept
        continue
    }
    # swapMaster needs equal pin lists, so the flop is rebuilt with its name and nets
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}
puts "scan_replace: $swapped flops swapped to SDFH, $kept kept plain by name, $asynchronous asynchronously reset"
