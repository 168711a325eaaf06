`timescale 1ps / 1ps
// Activity window of the shift workload, bound into the top-level scan testbench
module shift_window;

  string file_name;
  int unsigned start_shifts;
  int unsigned shifts = 0;

  // A shift round pulses phase 3 once, with the registered scan enable high
  always @(posedge hermit_ppu_scan_tb.phase_clock[3]) begin
    if (hermit_ppu_scan_tb.scan_enable_net === 1'b1) shifts <= shifts + 1;
  end

  // The window opens at the end of a round and runs to the end of the program, where the bench stops
  // on the same falling edge of its last round
  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)) $fatal(1, "no +activity_file");
    if (!$value$plusargs("activity_shifts=%d", start_shifts)) $fatal(1, "no +activity_shifts");
    do @(negedge hermit_ppu_scan_tb.core_clk);
    while (shifts < start_shifts);
    $dumpfile(file_name);
    $dumpvars(0, hermit_ppu_scan_tb.dut);
    $display("ACTIVITY start at %0d ps, after %0d shifts", $time, shifts);
  end

endmodule

bind hermit_ppu_scan_tb shift_window u_shift_window ();
