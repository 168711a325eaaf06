# camera_partition constraints, one file for the four modes (times in ps, loads in fF)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}

# Clock at the partition's clk port
switch $mode {
    func -
    mbist {
        set clock core_clk
        set period 1000
    }
    shift {
        set clock shift_clk
        set period 4000
    }
    capture {
        set clock capture_clk
        set period 4000
    }
    default {
        error "unknown mode $mode"
    }
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# Mode pins
# The four modes differ only in these static inputs, so each mode is timed with them held.
switch $mode {
    func {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports mbist_enable]
    }
    mbist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports mbist_enable]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# On-chip variation, and a wider margin on the memories, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Drivers and loads at the partition boundary, which the spine registers see
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
# Timing models are written without the driver, which would otherwise be counted into every arc
if {![info exists ::env(TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Partition budget: 600 ps of each cycle belong to the spine, 400 ps to the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
