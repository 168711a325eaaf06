# Constraints of the scan-input test design: scan_en is held at 0 in mode "func" and at 1 in "shift"
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {scan_in* d}]
set_output_delay 100 -clock clk [get_ports q]
# The mode's scan enable
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}] [get_ports scan_en]
