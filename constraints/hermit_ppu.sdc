# hermit_ppu constraints, one file for the four modes (times in ps, loads in fF)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
set phase_gates {}
for {set k 0} {$k < 4} {incr k} {
    lappend phase_gates [get_pins u_clock_control.u_phase_gate$k.u_icg/GCLK]
}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Phase clocks
# In shift, gate k passes the core pulse at counter value k, so its clock is every fourth core
# pulse starting at edge 1+2k. In capture all four gates pass counter value 0.
switch $mode {
    shift {
        for {set k 0} {$k < 4} {incr k} {
            create_generated_clock -name shift_clk$k -source [get_ports core_clk] \
                -edges [list [expr {1 + 2 * $k}] [expr {2 + 2 * $k}] [expr {9 + 2 * $k}]] [lindex $phase_gates $k]
        }
    }
    capture {
        for {set k 0} {$k < 4} {incr k} {
            create_generated_clock -name capture_clk$k -source [get_ports core_clk] \
                -edges {1 2 9} [lindex $phase_gates $k]
        }
    }
}

# reg_clk and tck, which reach their registers only outside test mode
if {$mode in {func mbist}} {
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    create_clock -name tck -period 20000 [get_ports tck]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# The four modes differ in test_mode and in the phase clocks. scan_en is held only in func and
# mbist. In shift and capture the tester changes it between the two, and the clock controller
# samples it on core_clk, so it is timed there as an input like any other.
switch $mode {
    func -
    mbist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # The clock controller's scan enable register is reset to 0 and takes 0 in every cycle
        # while test_mode is 0 (its next state is forced to 0 outside test mode), so its output
        # (QN, inverted) is held here as the timer cannot follow a register.
        set_case_analysis 1 [get_pins {scan_enable$_DFF_P*/QN}]
    }
    shift -
    capture {
        set_case_analysis 1 [get_ports test_mode]
    }
}

# Clock gates held open in the flow
# OpenSTA disables a clock gate's CLK to GCLK arc for a rising edge when its enable is held at 1,
# so in func and mbist core_clk would stop at the four phase gates. The flow's sessions
# (FLOW_GATED_CLOCKS) therefore do one of two things; sign-off reads the file without either and
# times the gates itself.
#   named: each gate's output is a clock of its own. Only the tree builder's step uses this, to
#          find the gated nets; such a clock starts at its gate with no source latency, so its
#          arrivals can't be compared with core_clk's (runs/top_signoff_2.rst).
#   free:  the gates' enables are set to an unknown value, so that core_clk passes the gates as in
#          sign-off and every arrival counts from the core_clk port.
if {[info exists ::env(FLOW_GATED_CLOCKS)] && $mode in {func mbist}} {
    switch $::env(FLOW_GATED_CLOCKS) {
        named {
            for {set k 0} {$k < 4} {incr k} {
                create_generated_clock -name core_clk_gate$k -combinational -source [get_ports core_clk] [lindex $phase_gates $k]
                set_clock_uncertainty -setup 30 [get_clocks core_clk_gate$k]
                set_clock_uncertainty -hold 8 [get_clocks core_clk_gate$k]
            }
        }
        free {
            for {set k 0} {$k < 4} {incr k} {
                set_logic_dc [get_pins u_clock_control.u_phase_gate$k.u_icg/ENA]
            }
        }
        default {
            error "FLOW_GATED_CLOCKS is named or free, not $::env(FLOW_GATED_CLOCKS)"
        }
    }
}

# On-chip variation, and a wider margin on the memories, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Drivers and loads
set clock_ports {core_clk reg_clk tck}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Each port budget counts from the register nearest its clock's mean arrival. Sign-off's mean at
# the top leaves out the partitions, which are blocks there. The flat timing check
# (flow/checks/flat_timing.py) links the partitions' netlists too, so it passes the registers
# that sign-off's own run of the mode and corner chose, one "clock pin" line each, in
# FLAT_BUDGET_REFERENCES; every other session measures the mean itself.
proc budget_reference {clock} {
    if {![info exists ::env(FLAT_BUDGET_REFERENCES)]} {
        return [at_mean_arrival $clock]
    }
    set fh [open $::env(FLAT_BUDGET_REFERENCES)]
    set lines [split [read $fh] "\n"]
    close $fh
    foreach line $lines {
        if {[llength $line] == 2 && [lindex $line 0] eq $clock} {
            return [list -clock $clock -reference_pin [get_pins [lindex $line 1]]]
        }
    }
    error "no budget reference for $clock in $::env(FLAT_BUDGET_REFERENCES)"
}
set core [budget_reference core_clk]
# With the gates named as clocks of their own, core_clk reaches only the clock controller, so the
# tree builder's step takes the spine's mean arrival from gate 0.
if {[info exists ::env(FLOW_GATED_CLOCKS)] && $::env(FLOW_GATED_CLOCKS) eq "named" && $mode in {func mbist}} {
    set core [at_mean_arrival core_clk_gate0]
}

# In the test modes core_clk itself reaches only the clock controller, and the spine's port
# registers run on phase 0, so the tester times the functional ports on phase 0
set ports_clock $core
if {$mode in {shift capture}} {
    set ports_clock [budget_reference [expr {$mode eq "shift" ? "shift_clk0" : "capture_clk0"}]]
}

# Radar intake, 450 ps outside
set_input_delay {*}$ports_clock -max 450 [get_ports {radar_tvalid radar_tdata* radar_tlast}]
set_input_delay {*}$ports_clock -min 0 [get_ports {radar_tvalid radar_tdata* radar_tlast}]
set_output_delay {*}$ports_clock -max 450 [get_ports radar_tready]
set_output_delay {*}$ports_clock -min 0 [get_ports radar_tready]

# Feature streams, 500 ps outside
set_input_delay {*}$ports_clock -max 500 [get_ports {feat*_valid feat*_data* feat*_last}]
set_input_delay {*}$ports_clock -min 0 [get_ports {feat*_valid feat*_data* feat*_last}]
set_output_delay {*}$ports_clock -max 500 [get_ports feat*_ready]
set_output_delay {*}$ports_clock -min 0 [get_ports feat*_ready]

# Painted output, 400 ps outside
set_input_delay {*}$ports_clock -max 400 [get_ports paint_tready]
set_input_delay {*}$ports_clock -min 0 [get_ports paint_tready]
set_output_delay {*}$ports_clock -max 400 [get_ports {paint_tvalid paint_tdata* paint_tlast}]
set_output_delay {*}$ports_clock -min 0 [get_ports {paint_tvalid paint_tdata* paint_tlast}]

# Scan: scan_en and scan_phase on core_clk, scan_in and scan_out on the phase clocks. In the test
# modes core_clk reaches only the clock controller, whose change_state and pending_enable
# registers are the only loads of scan_en.
set_input_delay {*}$core -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max 400 [get_ports scan_phase]
set_output_delay {*}$core -min 0 [get_ports scan_phase]
if {$mode eq "shift"} {
    set chains [expr {[llength [get_ports scan_in*]] / 4}]
    for {set k 0} {$k < 4} {incr k} {
        set chain_inputs {}
        for {set j 0} {$j < $chains} {incr j} {
            lappend chain_inputs [get_ports [format "scan_in\[%d\]" [expr {$chains * $k + $j}]]]
        }
        set phase [budget_reference shift_clk$k]
        set_input_delay {*}$phase -max 1000 $chain_inputs
        set_input_delay {*}$phase -min 0 $chain_inputs
    }
    set phase0 [budget_reference shift_clk0]
    set_output_delay {*}$phase0 -max 1000 [get_ports scan_out*]
    set_output_delay {*}$phase0 -min 0 [get_ports scan_out*]
} else {
    set_input_delay {*}$ports_clock -max 400 [get_ports scan_in*]
    set_input_delay {*}$ports_clock -min 0 [get_ports scan_in*]
    set_output_delay {*}$ports_clock -max 400 [get_ports scan_out*]
    set_output_delay {*}$ports_clock -min 0 [get_ports scan_out*]
}
if {$mode in {func mbist}} {
    # scan_en is held at 0 in these modes, and every endpoint that a scan input reaches is the SI
    # pin of a scan flop, which the flop does not read while its SE pin is 0, so the scan inputs
    # have no setup check here; their hold check stays. flow/checks/scan_inputs.py proves this
    # premise on the final netlists of both levels in these two modes, from each endpoint cell's
    # Liberty function with the mode's constants on its other pins (make check-scan-inputs), and
    # fails in shift, where SE is 1, and on a scan input that reaches a D pin.
    set_false_path -setup -from [get_ports scan_in*]
}

# Registered scan enable in the test modes
# The clock controller changes it only at a counter wrap, with every gate closed for the round
# before and the round after, so it has four core cycles before the next pulse that uses it. The
# clock controller's unit test fails when a closed round is removed.
if {$mode in {shift capture}} {
    set scan_enable_register [get_cells {scan_enable$_DFF_P*}]
    set_multicycle_path -setup -start 4 -from $scan_enable_register
    set_multicycle_path -hold -start 3 -from $scan_enable_register
}

# Register port, half of the reg_clk period outside
if {$mode in {func mbist}} {
    set register [budget_reference reg_clk]
    set_input_delay {*}$register -max 2500 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
    set_input_delay {*}$register -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
    set_output_delay {*}$register -max 2500 [get_ports {csr_ack csr_rdata*}]
    set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata*}]

    # TAP: tms and tdi are sampled on the rising edge of tck and tdo changes on the falling edge
    set test_clock [budget_reference tck]
    set_input_delay {*}$test_clock -max 5000 [get_ports {tms tdi}]
    set_input_delay {*}$test_clock -min 0 [get_ports {tms tdi}]
    set_output_delay {*}$test_clock -max 5000 [get_ports tdo]
    set_output_delay {*}$test_clock -min 0 [get_ports tdo]

    # Crossings between core_clk, reg_clk and tck
    # Each goes through a two-flop synchronizer or is data held stable by a synchronized handshake,
    # so it is bounded to one core period and has no hold check.
    foreach {from to} {reg_clk core_clk* core_clk* reg_clk tck core_clk* core_clk* tck} {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
} else {
    # In test mode the register port and the TAP run on phase 0, so the tester times their ports
    # on phase 0. tdo changes on the falling edge of phase 0 and is sampled at the next phase 0
    # pulse. The tester holds trst_n low in the test modes (Hermit-PPU interface, section Scan), so
    # the TAP stays in Test-Logic-Reset and its asynchronous reset has no recovery or removal
    # check there.
    set_input_delay {*}$ports_clock -max 400 [get_ports {csr_req csr_we csr_addr* csr_wdata* tms tdi}]
    set_input_delay {*}$ports_clock -min 0 [get_ports {csr_req csr_we csr_addr* csr_wdata* tms tdi}]
    set_output_delay {*}$ports_clock -max 400 [get_ports {csr_ack csr_rdata* tdo}]
    set_output_delay {*}$ports_clock -min 0 [get_ports {csr_ack csr_rdata* tdo}]
    set_case_analysis 0 [get_ports trst_n]
}

# Asynchronous resets
# Each asserts asynchronously and is released through a two-flop synchronizer, so its
# path is bounded to one core period and has no hold check.
if {$mode in {func mbist}} {
    set resets [get_ports {core_rst_n reg_rst_n trst_n}]
    set_max_delay 1000 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
} else {
    # Test mode bypasses both synchronizers, so the tester holds core_rst_n and reg_rst_n high
    # while test_mode is 1 (Hermit-PPU interface, section Scan); the block is reset beforehand
    # in the functional mode.
    set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
}
