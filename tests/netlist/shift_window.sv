`timescale 1ps / 1ps
// Activity window of the shift workload, bound into the top-level scan testbench
module shift_window;

  string file_name;
  int unsigned start_rounds;
  int unsigned shifts = 0;

  // A shift round pulses phase 3 once, with the registered scan enable high. Pulses are counted only
  // after the power-on reset, because the scan enable flop starts from a random value and can see a
  // phase 3 edge before its reset arrives.
  always @(posedge hermit_ppu_scan_tb.phase_clock[3]) begin
    if (hermit_ppu_scan_tb.core_rst_n === 1'b1 && hermit_ppu_scan_tb.scan_enable_net === 1'b1) shifts <= shifts + 1;
  end

  // The window opens at the end of a round, counted by the bench itself
  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)) $fatal(1, "no +activity_file");
    if (!$value$plusargs("activity_rounds=%d", start_rounds)) $fatal(1, "no +activity_rounds");
    wait (hermit_ppu_scan_tb.rounds_done == start_rounds);
    $dumpfile(file_name);
    $dumpvars(0, hermit_ppu_scan_tb.dut);
    $display("ACTIVITY start at %0d ps, after %0d rounds, %0d shifts", $time, hermit_ppu_scan_tb.rounds_done, shifts);
  end

  // The bench stops at the end of its last round, which closes the window
  final begin
    $display("ACTIVITY end at %0d ps, after %0d rounds, %0d shifts", $time, hermit_ppu_scan_tb.rounds_done, shifts);
  end

endmodule

bind hermit_ppu_scan_tb shift_window u_shift_window ();
