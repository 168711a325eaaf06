# Mode pins in the flow's own sessions
#
# Sign-off holds the mode pins by case analysis in the functional modes. The flow frees the scan
# enable (at the top also the clock controller's scan enable register) so that hold repair sees
# the shift paths into SI, and cuts their setup, which the controller gives four core cycles and
# sign-off times in the test modes. At the top the scan_en port keeps its setup, because its only
# loads are the controller's two registers that sample it every core cycle in the test modes. In
# the partition test_mode and mbist_enable are free too; at the top test_mode drives the clock
# muxes and stays held.
proc free_mode_pins {} {
    if {$::level eq "camera_partition"} {
        unset_case_analysis [get_ports -quiet {test_mode scan_en mbist_enable}]
        set_false_path -setup -from [get_ports -quiet scan_en]
    } else {
        set register [get_pins {scan_enable$_DFF_P*/QN}]
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis $register
        set_false_path -setup -through $register
        free_scan_enable_gates
    }
}

# scan_en into the clock controller
# test_mode at 0 fixes the controller's next state, so the gates between scan_en and the
# registers that sample it would pass no path. Their other inputs are set unknown, so that repair
# sees the setup and hold from scan_en that the test modes time.
proc free_scan_enable_gates {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set cone [dict create]
    set gates {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set cone [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
                || [lsearch -exact $gates $inst] >= 0} {
                continue
            }
            lappend gates $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set side_inputs {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $cone [[$iterm getNet] getName]]} {
                lappend side_inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {[llength $side_inputs] > 0} {
        set_logic_dc $side_inputs
    }
    puts "scan_en: [llength $gates] gates to the clock controller, [llength $side_inputs] side inputs left unknown"
}

# Hold repair at the top with the test clock muxes passing phase 0, so that paths into and out
# of the reg_clk and tck branches are repaired too. The muxes' select pins are held here rather
# than test_mode, because test_mode also holds the phase gates' test enables at 1, and OpenSTA
# passes no edge through a gate held open that way. The test modes' port budgets can't be read
# again in a session that has read func's, so port paths are left out of this pass. With
# parasitics empty the pass keeps the session's parasitics (the ECO stage's extraction): on the
# fourth layout's round 4 the pass estimated placement wires first and read the spine scan path
# from bist_program[48] at +32.3 ps, against +0.034 ps on the extraction (top_signoff_5).
proc repair_hold_test_mode {margin parasitics} {
    if {$::level ne "hermit_ppu"} {
        return
    }
    set selects {}
    set selects_n {}
    foreach mux {u_reg_clock_mux u_tck_mux} {
        lappend selects [get_pins u_clock_control.$mux.u_mux/B2]
        lappend selects_n [get_pins u_clock_control.$mux.u_mux/A2]
    }
    set_case_analysis 1 $selects
    set_case_analysis 0 $selects_n
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_outputs]
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
    report_worst_slack -min -digits 3
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10
    unset_path_exceptions -hold -from [all_inputs]
    unset_path_exceptions -hold -to [all_outputs]
    unset_case_analysis [concat $selects $selects_n]
}

# Scan inputs as shift times them
# In shift, the inputs of partition k's chains are timed on phase k, whose mean arrival sign-off
# takes at the partition's reset pipe flops. Those hang at the end of the partition's clock chain,
# about the partition's insertion delay ahead of its registers. Func times the same inputs on the
# spine's mean, 130 ps later, so func hold repair left them up to 45 ps short in shift. The tree
# and global-route stages therefore add the shift budget in func as a second minimum input delay
# on the same flop, ahead of their hold repair. With both corners loaded the session takes no
# clock reconvergence credit on the reference pin (26 ps in shift's own session), so it repairs
# that much more than shift needs. The ECO stage leaves these paths alone: repairing them on the
# routed database took 753 buffers and stopped its router.
proc hold_scan_inputs_as_in_shift {} {
    if {$::level ne "hermit_ppu"} {
        return
    }
    set chains [expr {[llength [get_ports scan_in*]] / 4}]
    set block [ord::get_db_block]
    for {set k 1} {$k < 4} {incr k} {
        set reference ""
        foreach inst [$block getInsts] {
            if {[regexp "^g_partition_reset\\\\?\\\[$k\\\\?\\\]\\.reset_pipe" [$inst getName]]} {
                set reference [sta::find_pin [$inst getName]/CLK]
                break
            }
        }
        if {$reference eq "" || $reference eq "NULL"} {
            error "no reset pipe flop of partition $k"
        }
        set inputs {}
        for {set j 0} {$j < $chains} {incr j} {
            lappend inputs [get_ports [format "scan_in\[%d\]" [expr {$chains * $k + $j}]]]
        }
        set_input_delay -add -min 0 -clock core_clk -reference_pin $reference $inputs
        puts "scan inputs of partition $k: [llength $inputs] held from [get_full_name $reference]"
    }
}
